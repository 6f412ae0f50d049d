# ============================================================================
# extract.tcl
# Parasitic extraction of a routed level by corner
# ============================================================================

# The kit's extraction rules are nominal. Its other rule sets lie about 12%
# above and below in capacitance, so the slow corner is timed with the
# capacitance scaled up and the fast corner with it scaled down.
proc flow_extract {spef} {
  global kit_rcx_rules kit_rc_scale

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $spef

  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner {slow fast} {
    set scaled [file rootname $spef]_$corner.spef
    set handle [open $scaled w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $kit_rc_scale($corner) PF"]
    close $handle
    read_spef -corner $corner $scaled
  }
}

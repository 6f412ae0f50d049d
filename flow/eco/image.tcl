# ============================================================================
# image.tcl
# Layout picture of the cells that the ECO changed
# ============================================================================

source flow/common/setup.tcl
set eco_dir $::env(ECO_DIR)
flow_read_views
read_db $eco_dir/8_final.odb
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Patch cells as the patch report lists them, a renamed spare by its new name
set handle [open $eco_dir/patch/patch.txt]
set lines [split [read $handle] "\n"]
close $handle
set patch {}
foreach line $lines {
  if {![regexp {^\s+(\S+)\s+sg13g2_\S+\s+(spare|added)\M} $line -> name]} {
    continue
  }
  regexp {register (\S+)$} $line -> name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "image: patch cell $name is not in the database"
  }
  lappend patch $inst
}
if {![llength $patch]} {
  error "image: the patch report lists no cell"
}

# Patch cells and their nets highlighted, the nets' other ends in the area.
# Nets with many pins, such as the pixel register outputs, are left out, so
# that the patch's own wiring stands out.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set shown {}
foreach inst $patch {
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 8} {
      continue
    }
    gui::highlight_net [$net getName] 1
    foreach other [$net getITerms] {
      lappend shown [$other getInst]
    }
  }
}
foreach inst [concat $patch $shown] {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] * $to_um)}]
  set y0 [expr {min($y0, [$box yMin] * $to_um)}]
  set x1 [expr {max($x1, [$box xMax] * $to_um)}]
  set y1 [expr {max($y1, [$box yMax] * $to_um)}]
}
set area [list [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] [expr {$y1 + 20}]]

# Cells only, with the highlighted nets drawn over them
save_image -area $area -width 1000 \
  -display_option {Rows/CoreSite false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(IMAGE_PNG)
puts [format "Image of %d patch cells in (%.1f %.1f) to (%.1f %.1f) um" [llength $patch] {*}$area]

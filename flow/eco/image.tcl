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

# Area around them, with a margin of 30 um
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $patch {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] * $to_um - 30)}]
  set y0 [expr {min($y0, [$box yMin] * $to_um - 30)}]
  set x1 [expr {max($x1, [$box xMax] * $to_um + 30)}]
  set y1 [expr {max($y1, [$box yMax] * $to_um + 30)}]
}

save_image -area [list $x0 $y0 $x1 $y1] -width 1200 \
  -display_option {Rows/CoreSite false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
puts [format "Image of %d patch cells in (%.1f %.1f) to (%.1f %.1f) um" [llength $patch] $x0 $y0 $x1 $y1]

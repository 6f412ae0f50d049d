# ============================================================================
# check_gpl.tcl
# Constraint, placement and supply checks of the placed level
# ============================================================================

source flow/common/setup.tcl
flow_read_db $build_dir/4_place.odb
set sdc $::env(CHECK_SDC)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {[catch {flow_read_sdc $sdc} message]} {
  fail $message
}

tee -quiet -variable setup_log {check_setup -verbose}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

tee -quiet -variable unconstrained_log {report_checks -unconstrained -path_delay max -format end -group_path_count 1000}
foreach line [split $unconstrained_log "\n"] {
  if {[regexp {\(unconstrained\)|unconstrained} $line]} {
    fail "unconstrained: $line"
  }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose -report_file $report_dir/check_gpl_placement.rpt} message]} {
  fail "check_placement: $message"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "$name lies over the row [$row getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/check_gpl_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "gpl check of $sdc: [llength $failures] failures"
  exit 1
}
puts "gpl check of $sdc: pass"

# Checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

# Read the constraints as written, and fail on any that matches nothing
puts "Check: constraints"
with_output_to_variable messages { read_sdc $::env(FLOW_SDC) }
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
    fail "constraint: $line"
  }
}

# Fail on unconstrained endpoints and unclocked registers
puts "Check: endpoints and clocks"
estimate_parasitics -placement
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $report
foreach line [split $report \n] {
  if {[regexp {There (are|is) (\d+) (unconstrained endpoint|unclocked)} $line -> verb count]} {
    fail $line
  }
}

# Hold every macro inside the core, on the grid, unrotated and clear of the others and the keep-out
puts "Check: macros"
set core [$block getCoreArea]
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set keep_x0 [expr {[$core xMax] - $keepout}]
set keep_y0 [expr {[$core yMax] - $keepout}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [plain_name $inst]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$x0 % 5 || $y0 % 5} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is placed [$inst getOrient]"
  }
  if {$x1 > $keep_x0 && $y1 > $keep_y0} {
    fail "macro $name reaches into the keep-out"
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
puts "Check: [llength $boxes] macros"

# Every supply pin on a supply net, and each core supply grid in one piece
puts "Check: supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        fail "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open
    }
  }
}
if {$open > 10} {
  fail "$open supply pins are not connected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "Check: $failures failures after global placement"
  exit 1
}
puts "Check: placement, constraints, macros and supplies pass"

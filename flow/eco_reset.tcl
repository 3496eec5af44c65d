# Metal-only reset ECO on a routed layout
#
# Moves the reset pins that the plan names from the reset tree to constant-high nets, and
# routes again only the nets whose pins changed: the new nets, the tie-high nets that gain
# loads and the reset tree nets that lose them. No cell is added, removed, moved or resized.
# The router cures antennas with metal alone, since a diode is a base-layer cell.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/queries.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain_name $inst] $inst
}
set cells_before [llength [$block getInsts]]

proc eco_inst {name} {
  if {![dict exists $::insts $name]} {
    utl::error FLW 90 "The ECO plan names $name, which the layout lacks."
  }
  return [dict get $::insts $name]
}

# Reconnect a pin, lifting dont_touch for the change, as the spare cells and their nets have it
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  return $old
}

global_route -start_incremental

set touched [dict create]
set moved 0
set new_nets 0
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  if {[llength $line] < 4} {
    utl::error FLW 91 "Unreadable ECO plan line: $line"
  }
  lassign $line net_name source pin
  set driver [[eco_inst $source] findITerm $pin]
  if {$driver eq "NULL"} {
    utl::error FLW 92 "$source has no pin $pin."
  }
  if {$net_name eq "+"} {
    if {[$driver getNet] ne "NULL"} {
      utl::error FLW 93 "The spare output $source/$pin is already on net [[$driver getNet] getName]."
    }
    set net [odb::dbNet_create $block eco_reset_high_$new_nets]
    $net setSigType SIGNAL
    eco_connect $driver $net
    incr new_nets
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$driver getNet] ne $net} {
      utl::error FLW 94 "$source/$pin does not drive net $net_name."
    }
  }
  dict set touched [$net getName] $net
  foreach load [lrange $line 3 end] {
    set iterm [[eco_inst $load] findITerm RESET_B]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match reset_net* [$old getName]]} {
      utl::error FLW 95 "$load/RESET_B is not on a reset tree net."
    }
    eco_connect $iterm $net
    dict set touched [$old getName] $old
    incr moved
  }
}
close $plan

# Take the wires off every touched net, so that the router draws each anew
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A reset tree net left with its driver alone goes, and its buffer's output stays open, as a
# spare cell's does
set emptied {}
foreach {name net} $touched {
  if {[string match reset_net* $name] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    lappend emptied "[plain_name $inst]/[[$driver getMTerm] getName]"
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $driver disconnect
    $inst setDoNotTouch $held
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $emptied] reset tree nets left without loads are removed, their drivers' outputs open: [join $emptied {, }]"
puts [format "ECO: %d reset pins moved to %d constant-high nets (%d new), %d nets to route again" \
        $moved [expr {[llength [dict keys $touched]] - [llength [lsearch -all -glob [dict keys $touched] reset_net*]]}] \
        $new_nets [dict size $touched]]
set fh [open $::env(ECO_NETS) w]
puts $fh [join [lsort [dict keys $touched]] "\n"]
close $fh

global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 96 "The ECO changed the cell count from $cells_before to [llength [$block getInsts]]."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set faults [check_wiring]
puts "ECO: $antennas antenna violations, $faults wiring faults after routing"
write_db $::env(RESULTS_DIR)/5_route.odb

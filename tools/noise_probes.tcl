# Reset noise probes

# Load the clock-tree database and find the reset pad's net
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set probe $::env(NOISE_PROBE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_net [$block findNet u_pad_rst_n_driven]
set pad_driver [$block findInst u_pad_rst_n_driver]
if {$pad_net eq "NULL" || $pad_driver eq "NULL"} {
  utl::error FLW 80 "No reset pad net u_pad_rst_n_driven or driver u_pad_rst_n_driver in the database."
}
puts "Probe $probe: read [$block getName] with [llength [$block getInsts]] cells, [ord::thread_count] threads"

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 81 "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape."
  }
  return [list $x $y]
}

proc distance_um {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# Drive a reset pin alone from a new sg13g2_buf_16 beside anchor, fed from net feed. Each edit
# lifts the dont_touch mark of the tree's cells and nets and sets it again, because odb refuses
# to edit marked objects.
proc drive_alone {pin anchor feed} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_16] probe_reset_buf]
  set box [$anchor getBBox]
  $buffer setOrient [$anchor getOrient]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block probe_reset_net]
  set old [$pin getNet]
  $old setDoNotTouch 0
  $pin disconnect
  $old setDoNotTouch 1
  $pin connect $net
  [$buffer findITerm X] connect $net
  $feed setDoNotTouch 0
  [$buffer findITerm A] connect $feed
  $feed setDoNotTouch 1
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  return [distance_um [pin_center [$buffer findITerm X]] [pin_center $pin]]
}

# Pick the first reset pin of the first leaf
set leaf [$block findNet reset_net_0_0_0]
if {$leaf eq "NULL"} {
  utl::error FLW 82 "No reset leaf net reset_net_0_0_0 in the database."
}
set reset_pins {}
foreach iterm [$leaf getITerms] {
  if {[[$iterm getMTerm] getName] eq "RESET_B"} {
    lappend reset_pins [list [[$iterm getInst] getName] $iterm]
  }
}
set reset_pin [lindex [lsort -index 0 $reset_pins] 0 1]
set register [$reset_pin getInst]
set register_name [string map {\\ {}} [$register getName]]

# Change one thing
switch -regexp -matchvar match -- $probe {
  {^baseline$} {
    set change "nothing"
  }
  {^driver_(buf_[0-9]+)$} {
    set master [[ord::get_db] findMaster sg13g2_[lindex $match 1]]
    if {$master eq "NULL"} {
      utl::error FLW 83 "No cell sg13g2_[lindex $match 1]."
    }
    set built [[$pad_driver getMaster] getName]
    $pad_driver setDoNotTouch 0
    $pad_driver swapMaster $master
    $pad_driver setDoNotTouch 1
    set change "u_pad_rst_n_driver $built to [[$pad_driver getMaster] getName]"
  }
  {^(width_)?spacing_([0-9]+)$} {
    set factor [lindex $match 2]
    set width [expr {[lindex $match 1] eq "" ? 1 : $factor}]
    create_ndr -name probe_rule -spacing *$factor -width *$width
    assign_ndr -ndr probe_rule -net u_pad_rst_n_driven
    set rule [$pad_net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "probe_rule"} {
      utl::error FLW 84 "assign_ndr left u_pad_rst_n_driven without probe_rule."
    }
    set change "u_pad_rst_n_driven under assign_ndr, spacing *$factor, width *$width"
  }
  {^leaf_([0-9]+)um$} {
    set target [lindex $match 1]
    set anchor ""
    foreach inst [$block getInsts] {
      if {![string match reset_buf_0_0_* [$inst getName]]} {
        continue
      }
      set distance [distance_um [pin_center [$inst findITerm X]] [pin_center $reset_pin]]
      if {$anchor eq "" || abs($distance - $target) < abs($best - $target)} {
        set anchor $inst
        set best $distance
      }
    }
    set distance [drive_alone $reset_pin $anchor [[$anchor findITerm X] getNet]]
    set change [format "%s/RESET_B from a buf_16 at %.0f um, beside %s" $register_name $distance [$anchor getName]]
  }
  {^leaf_short$} {
    set distance [drive_alone $reset_pin $register $leaf]
    set change [format "%s/RESET_B from a buf_16 at %.0f um, beside it" $register_name $distance]
  }
  default {
    utl::error FLW 85 "Unknown probe $probe."
  }
}
puts "Probe $probe: changed $change"

# Repair on the placement estimate
estimate_parasitics -placement
tee -variable repair_log {repair_design}

# Report the figure
if {[regexp {flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) } $repair_log -> count net figure]} {
  puts "Probe $probe: figure $figure on $net, $count flagged"
} elseif {[string match *RSZ-9971* $repair_log]} {
  puts "Probe $probe: a warning that this script cannot read"
} else {
  puts "Probe $probe: none printed"
}
puts "Probe $probe finished"

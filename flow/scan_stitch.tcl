# Scan chains

source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {100 * $dbu}]

# Order along horizontal bands, turning at the end of each
proc serpentine_key {x y band} {
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc key_compare {a b} {
  foreach u $a v $b {
    if {$u < $v} { return -1 }
    if {$u > $v} { return 1 }
  }
  return 0
}

# Group the scan flops by the clock net that reaches them, and note the clock of each group
set groups [dict create]
set group_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set x [[$inst getBBox] xCenter]
  set y [[$inst getBBox] yCenter]
  if {![dict exists $groups [$net getName]]} {
    set clocks {}
    foreach clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {
      lappend clocks [get_name $clock]
    }
    dict set group_clock [$net getName] [lsort $clocks]
  }
  dict lappend groups [$net getName] [list $inst [serpentine_key $x $y $band] $x $y]
}

# The scan ports are timed on the clock with the most flops
set counts [dict create]
dict for {net members} $groups {
  dict incr counts [dict get $group_clock $net] [llength $members]
}
set core_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

# Order each group by place, and the groups by their centres
set ordered {}
dict for {net members} $groups {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 2]}]
    set sy [expr {$sy + [lindex $member 3]}]
  }
  set count [llength $members]
  set centre [serpentine_key [expr {int($sx / $count)}] [expr {int($sy / $count)}] $band]
  lappend ordered [list $centre [lsort -command key_compare -index 1 $members]]
}
set flops {}
foreach group [lsort -command key_compare -index 0 $ordered] {
  foreach member [lindex $group 1] {
    lappend flops [lindex $member 0]
  }
}
set total [llength $flops]
puts "Scan: $total flops in [dict size $groups] clock groups, ports on $core_clock"

# Return a chain with its flops of other clocks between flops of the port clock
proc core_ends {members group_clock core_clock} {
  set core {}
  set outside {}
  set run {}
  set run_net ""
  foreach inst [concat $members [list ""]] {
    set net [expr {$inst eq "" ? "" : [[[$inst findITerm CLK] getNet] getName]}]
    if {$net ne $run_net && $run ne ""} {
      if {[dict get $group_clock $run_net] eq $core_clock} {
        lappend core $run
      } else {
        lappend outside $run
      }
      set run {}
    }
    lappend run $inst
    set run_net $net
  }
  if {[llength $outside] == 0} {
    return $members
  }
  if {[llength $core] == 0} {
    utl::error FLW 31 "A scan chain has no flop on $core_clock to start and end it."
  }

  # Split the longest run of the port clock until each outside run lies between two
  while {[llength $core] < [llength $outside] + 1} {
    set longest 0
    for {set i 1} {$i < [llength $core]} {incr i} {
      if {[llength [lindex $core $i]] > [llength [lindex $core $longest]]} {
        set longest $i
      }
    }
    set run [lindex $core $longest]
    set half [expr {[llength $run] / 2}]
    if {$half == 0} {
      utl::error FLW 32 "Too few flops on $core_clock to frame the other clocks in a scan chain."
    }
    set core [lreplace $core $longest $longest [lrange $run 0 [expr {$half - 1}]] [lrange $run $half end]]
  }
  set result [lindex $core 0]
  for {set i 0} {$i < [llength $outside]} {incr i} {
    lappend result {*}[lindex $outside $i] {*}[lindex $core [expr {$i + 1}]]
  }
  foreach run [lrange $core [expr {[llength $outside] + 1}] end] {
    lappend result {*}$run
  }
  return $result
}

# Return the net on an output pin, making one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return true for the first stage of a synchronizer
proc first_stage {inst} {
  return [regexp {\.stage1(_q)?(\[\d+\])?\$} [plain_name $inst]]
}

set lockups 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($total - $start) / ($chains - $chain)}]
  set members [core_ends [lrange $flops $start [expr {$start + $length - 1}]] $group_clock $core_clock]
  incr start $length

  # Follow each synchronizer's first stage by its own second stage, so that the first stage
  # feeds one flop and nothing else. Ordered by place alone, the ADC reset synchronizer's
  # first stage of layout r11 fed a lockup latch.
  foreach inst $members {
    if {![first_stage $inst]} {
      continue
    }
    set second ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $members [$iterm getInst]] >= 0} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      utl::error FLW 30 "The second stage of [plain_name $inst] is not on chain $chain."
    }
    set members [lsearch -all -inline -not -exact $members $second]
    set members [linsert $members [expr {[lsearch -exact $members $inst] + 1}] $second]
  }

  # Link the flops, with a lockup latch where the clock net changes
  set data [pad_net "scan_in\[$chain\]"]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in_$chain"]
    [[pad_cell "scan_in\[$chain\]"] findITerm p2c] connect $data
  }
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set data [output_net $previous Q]
      set from_clock [[$previous findITerm CLK] getNet]
      if {$from_clock ne [[$inst findITerm CLK] getNet]} {
        set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect $from_clock
        # Tie each latch's reset high from a tie cell of its own beside it. The gated banks
        # of layout r15 took 69 latches over the die, and one shared tie cell split by
        # repair left reset nets of up to 480 um.
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_${chain}_${lockups}_tie"]
        set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_reset"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        set data [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $data
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $data
    set previous $inst
  }

  # Drive the scan output pad from the last flop, gated by test_mode. In functional mode the
  # last flop holds datapath bits without reset, so the pad would toggle with them and
  # start unknown.
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$chain]
  $gate setLocation {*}[$previous getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [output_net $previous Q]
  [$gate findITerm B] connect [[[pad_cell test_mode] findITerm p2c] getNet]
  set pad_pin [[pad_cell "scan_out\[$chain\]"] findITerm c2p]
  set old [$pad_pin getNet]
  $pad_pin disconnect
  $pad_pin connect [output_net $gate X]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"
          && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "Scan: chain $chain has $length flops, from [plain_name [lindex $members 0]] to [plain_name $previous]"
}
puts "Scan: $lockups lockup latches"

global_connect

# Timing repair after the clock tree

# Read the constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer a pad at its core-side pin, beside any macro that lies in front of it. The clk,
# rst_n and test_mode pads face the lowest lane macro, and in layout r11 their buffers went
# above it: the wires from the pads ran round the macro, the clk pad's own output reached
# 0.254 ns and the router's noise estimate put 1.0 of the supply on rst_n's.
proc buffer_pad {pad cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {5 * $dbu}]
  set pin_box [[[$block findInst $pad.u_cell] findITerm p2c] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$box yMin] <= [$core yMin] + $margin || [$box yMax] >= [$core yMax] - $margin} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $margin : [$box xMax] + $margin}]
    } else {
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $margin : [$box yMax] + $margin}]
    }
  }
  set pad_net [get_nets -of_objects [get_pins $pad.u_cell/p2c]]
  insert_buffer -net $pad_net -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${pad}_buffer -net_name ${pad}_buffered
  puts [format "Pad %s: %s at %.1f %.1f um" $pad $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Buffer the clock pads, since the tree builder roots its tree up to 280 um into the core
foreach pad {u_pad_clk u_pad_adc_clk u_pad_spi_sck} {
  buffer_pad $pad sg13g2_buf_2
}

# Delay spi_mosi for its hold in scan capture, where clk reaches the SPI registers through
# the test mux about 1.0 ns after its pin at fast and the tester may change the pin at the
# edge. Four delay gates give about 1.0 ns at fast and 2.6 ns at slow, inside the 5 ns that
# the pin has in function. Capture times no path from spi_cs_n.
set mosi_net [get_nets -of_objects [get_pins u_pad_spi_mosi.u_cell/p2c]]
for {set stage 1} {$stage <= 4} {incr stage} {
  insert_buffer -net $mosi_net -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name spi_mosi_hold \
    -net_name spi_mosi_held
}
set_dont_touch [get_cells spi_mosi_hold*]

estimate_parasitics -placement

# Keep the clock network as the tree builder sized it. Setup repair sizes every cell for
# slack and area, and in layout r09 it took the clock muxes down from the RTL's mux2_2 and
# tree buffers to buf_1, whose routed clock-path slew reached 0.263 ns at slow.
set clock_cells {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend clock_cells $inst
      break
    }
  }
}

# A tree net that feeds only other tree cells is a long branch, and routing added up to
# 0.04 ns of slew to the estimate there (0.224 ns estimated, 0.258 and 0.263 ns routed at
# the inputs of buffers behind a buf_1 in layouts r09 and its first repair). Size such a
# driver up one step while its estimated slew exceeds CLOCK_BRANCH_SLEW. A leaf driver goes up
# a step over CLOCK_LEAF_SLEW, since sign-off holds register clock pins to 0.150 ns at the
# typical corner and a leaf of run tim32 reached 0.151 ns there.
set branch_slew $::env(CLOCK_BRANCH_SLEW)
set leaf_slew $::env(CLOCK_LEAF_SLEW)
set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16 sg13g2_mux2_1 sg13g2_mux2_2}
set tree [dict create]
foreach inst $clock_cells {
  dict set tree [get_full_name $inst] 1
}

# A tree net whose driver and a load lie above and below a macro is routed round the
# macro's end, since no vertical layer crosses it. In layout r15 such a branch took 1.3 mm
# of wire round a lane macro and 0.270 ns of slew at its far leaves at slow, where the
# estimate saw a straight wire, so its driver takes the strongest buffer.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc crosses_macro {driver load boxes} {
  set from [$driver getBBox]
  set to [$load getBBox]
  set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
  set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
  set x1 [expr {([$to xMin] + [$to xMax]) / 2}]
  set y1 [expr {([$to yMin] + [$to yMax]) / 2}]
  foreach box $boxes {
    set inside [expr {($x0 > [$box xMin] && $x0 < [$box xMax]) || ($x1 > [$box xMin] && $x1 < [$box xMax])}]
    set across [expr {min($y0, $y1) < [$box yMin] && max($y0, $y1) > [$box yMax]}]
    if {$inside && $across} {
      return 1
    }
  }
  return 0
}
set across_macros 0
foreach inst $clock_cells {
  set master [get_property $inst ref_name]
  if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} {
    continue
  }
  set driver [[ord::get_db_block] findInst [get_full_name $inst]]
  set net [[$driver findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [crosses_macro $driver [$iterm getInst] $macro_boxes]} {
      replace_cell $inst sg13g2_buf_16
      incr across_macros
      break
    }
  }
}
puts "Clock network: $across_macros drivers of nets across a macro sized to sg13g2_buf_16"
estimate_parasitics -placement
set upsized 0
foreach inst $clock_cells {
  set master [get_property $inst ref_name]
  if {![dict exists $stronger $master]} {
    continue
  }
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set branch 1
  foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    if {![dict exists $tree [get_full_name [get_cells -of_objects $load]]]} {
      set branch 0
      break
    }
  }
  set slew [get_property $out slew_max]
  if {($branch && $slew > $branch_slew) || (!$branch && $slew > $leaf_slew)} {
    replace_cell $inst [dict get $stronger $master]
    incr upsized
  }
}
puts "Clock network: $upsized drivers over $branch_slew ns (branches) or $leaf_slew ns (leaves) sized up one step"
estimate_parasitics -placement

# A tree net whose driver is already the strongest buffer and whose estimated slew at a load
# still exceeds those limits gets a second driver beside it on the same input, and each
# takes the loads on its side of the longer span. In layout p17 a buf_16 fed seven tree
# cells over 1,253 um of wire: 0.171 ns estimated at its far load, 0.258 ns routed at slow,
# and the lane behind it ended 0.378 ns after the earliest registers. The second driver
# stays beside the first so that the branch above keeps the length that the tree builder
# balanced: in layout p19 it went to the middle of its loads, and the lanes fed through it
# ended 0.6 ns after lane 0.
proc twin_driver {name} {
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  set net [[$driver findITerm X] getNet]
  set located {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend located [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $index $located] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  set twin [odb::dbInst_create $block [$driver getMaster] ${name}_twin]
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $twin_net
  }
  set box [$driver getBBox]
  $twin setLocation [$box xMax] [$box yMin]
  $twin setPlacementStatus PLACED
  return ${name}_twin
}
set twins {}
foreach inst $clock_cells {
  if {[get_property $inst ref_name] ne "sg13g2_buf_16"} {
    continue
  }
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
  set branch 1
  set worst 0.0
  foreach load $loads {
    if {![dict exists $tree [get_full_name [get_cells -of_objects $load]]]} {
      set branch 0
    }
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {[llength $loads] >= 2 && $worst > ($branch ? $branch_slew : $leaf_slew)} {
    set name [twin_driver [get_full_name $inst]]
    puts [format "Clock network: %s, %.3f ns at a load, gets %s" [get_full_name $inst] $worst $name]
    lappend twins [get_cells $name]
  }
}
global_connect
lappend clock_cells {*}$twins
puts "Clock network: [llength $twins] drivers of the strongest size given a twin"
estimate_parasitics -placement

puts "Clock network: [llength $clock_cells] cells kept as sized"
set_dont_touch $clock_cells

repair_timing_helper

# Repair hold in scan capture too, where the ADC and SPI registers run on clk and their
# input pins are timed against it, then return to the functional constraints. Hold scan_en
# low here, since its own paths carry the layout constraints' multicycle and the scan paths
# are repaired in the functional constraints, where scan_en is free.
read_sdc [file join [file dirname $::env(FLOW_SDC)] .. constraints plcrx_capture.sdc]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Keep the hold repair off the SPI inputs, which get a fixed delay instead (below). It put
# 0.8 to 1.6 ns more than needed at fast on spi_mosi in layouts r24 to r29, 2 to 4 ns at
# slow, where the pin has 5 ns of setup from the falling SCK edge.
set_false_path -hold -from [get_ports {spi_mosi spi_cs_n}]
repair_timing_helper -hold
unset_path_exceptions -hold -from [get_ports {spi_mosi spi_cs_n}]

# read_sdc adds to the constraints in force, so take off what capture set and the functional
# file does not set again: the case values of the test ports, and the output delays of the
# status and scan pins against clk. The later stages and the final report then time the
# functional constraints alone.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_output_delay -clock clk [get_ports {afe_en sts_irq sts_lock scan_out[*]}]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Buffer the test-mode select at its pad. Case analysis holds test_mode constant, so repair
# leaves its long net alone, and the pad's core-side driver would see a slow edge.
buffer_pad u_pad_test_mode sg13g2_buf_8

detailed_placement
check_placement -verbose

# Report the tree as built, level by level and region by region
source [file join $::env(FLOW_DIR) .. scripts report_clock_tree.tcl]
estimate_parasitics -placement
report_clock_tree [[[ord::get_db_block] findInst u_pad_clk.u_cell] findITerm p2c]

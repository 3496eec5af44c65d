# Reset distribution

source $::env(FLOW_DIR)/queries.tcl

set ::reset_block [ord::get_db_block]
set ::reset_dbu [$::reset_block getDbUnitsPerMicron]
set ::reset_fanout 8
set ::reset_pins {RESET_B SET_B}
set ::reset_level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::reset_cells {}
set ::reset_nets {}

proc reset_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "No cell $name in the libraries."
  }
  return $master
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::reset_pins} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Take out the buffers that earlier steps put on a net, and hang their loads on the net
proc flatten_net {net} {
  set removed 0
  while {1} {
    set buffer ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set buffer $inst
        break
      }
    }
    if {$buffer eq ""} {
      return $removed
    }
    set out [[output_iterm $buffer] getNet]
    if {[llength [$out getBTerms]]} {
      utl::error FLW 61 "Buffer [plain_name $buffer] on a reset net drives a port."
    }
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    incr removed
  }
}

# Follow the reset from the pads through the cells that pass it on, and flatten each net
proc find_reset_nets {start_nets} {
  set nets $start_nets
  set reset_nets {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    flatten_net $net
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst]} {
        continue
      }
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL" && [reaches_reset [$out getNet] 4]} {
        lappend nets [$out getNet]
      }
    }
  }
  return $reset_nets
}

# Whether a net reaches a reset pin through at most depth cells that are no registers
proc reaches_reset {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in $::reset_pins} {
      return 1
    }
    set inst [$iterm getInst]
    if {$depth > 0 && ![is_register $inst]} {
      set out [output_iterm $inst]
      if {$out ne "" && [$out getNet] ne "NULL" && [reaches_reset [$out getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Split items {x y iterm} into parts of nearby items, by halving the longer side
proc split_items {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set left_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_parts / $parts)}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $left_parts] \
            [split_items [lrange $sorted $cut end] [expr {$parts - $left_parts}]]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::reset_block [reset_master $master] $name]
  place_at $inst $x $y
  lappend ::reset_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::reset_block $name]
  lappend ::reset_nets $net
  return $net
}

# Areas free of macros: bands between macro edges, cut by the macros that span the band.
# The blocked gaps between back-to-back lane macros count as macros, so that no leaf runs
# along a gap from one side of the lane column to the other.
proc find_regions {} {
  set ::region_boxes {}
  foreach inst [$::reset_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::region_boxes [$inst getBBox]
    }
  }
  foreach blockage [$::reset_block getBlockages] {
    lappend ::region_boxes [$blockage getBBox]
  }
  set edges {}
  foreach box $::region_boxes {
    lappend edges [$box yMin] [$box yMax]
  }
  set ::region_edges [lsort -integer -unique $edges]
}

proc region_of {x y} {
  foreach box $::region_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      # A cell that global placement left over a macro is taken to the macro's nearest edge
      set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set x [expr {[$box xMin] - 1}] }
        1 { set x [expr {[$box xMax] + 1}] }
        2 { set y [expr {[$box yMin] - 1}] }
        3 { set y [expr {[$box yMax] + 1}] }
      }
    }
  }
  set band 0
  foreach edge $::region_edges {
    if {$y >= $edge} {
      incr band
    }
  }
  set column 0
  foreach box $::region_boxes {
    if {[$box yMin] <= $y && [$box yMax] >= $y && [$box xMax] <= $x} {
      incr column
    }
  }
  return $band.$column
}

# Groups of at most the fanout limit: within each area while an area holds more, then by place
proc group_items {items} {
  set regions [dict create]
  foreach item $items {
    dict lappend regions [region_of [lindex $item 0] [lindex $item 1]] $item
  }
  set crowded 0
  dict for {region members} $regions {
    if {[llength $members] > $::reset_fanout} {
      set crowded 1
    }
  }
  if {!$crowded} {
    return [list [split_items $items [expr {int(ceil(double([llength $items]) / $::reset_fanout))}]] {}]
  }
  set groups {}
  set left {}
  dict for {region members} $regions {
    if {[llength $members] > $::reset_fanout} {
      lappend groups {*}[split_items $members [expr {int(ceil(double([llength $members]) / $::reset_fanout))}]]
    } else {
      lappend left {*}$members
    }
  }
  return [list $groups $left]
}

# Buffer a net's loads level by level until its driver has room for them and the relays
proc build_tree {net tag relays} {
  set items {}
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $relays [[$iterm getInst] getName]]} {
      incr direct
      continue
    }
    lappend items [concat [inst_center [$iterm getInst]] [list $iterm]]
  }
  set sinks [llength $items]
  set level 0
  while {[llength $items] + $direct > $::reset_fanout} {
    set master [lindex $::reset_level_cells [expr {min($level, [llength $::reset_level_cells] - 1)}]]
    lassign [group_items $items] groups next
    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
      set buffer [new_cell $master reset_buf_${tag}_${level}_$index $x $y]
      set out [new_net reset_net_${tag}_${level}_$index]
      [output_iterm $buffer] connect $out
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      [$buffer findITerm A] connect $net
      lappend next [list [expr {round($x)}] [expr {round($y)}] [$buffer findITerm A]]
      incr index
    }
    set items $next
    incr level
  }
  puts [format "Reset: %-40s %5d loads, %d relays at the top, %d levels of buffers" \
          [$net getName] $sinks $direct $level]
  return $level
}

# The input pins that a net reaches, through the buffers that earlier steps put on it
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_iterm $inst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] \
          && $out ne "" && [$out getNet] ne "NULL"} {
      lappend loads {*}[loads_through_buffers [$out getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells that pass the reset on to other reset pins, and the registers that feed them. A
# register that reaches a reset gate through buffers is one too, and its net is flattened:
# in layout r31 a repair buffer between the ADC domain's synchronizer and its mux hid the
# synchronizer, which then hung at the bottom of the clk domain's tree, 15 cells deep.
proc find_relays {gate_nets} {
  set drivers [dict create]
  foreach net $gate_nets {
    dict set drivers [[[$net getFirstOutput] getInst] getName] 1
  }
  set relays $drivers
  foreach net [concat $::reset_nets $gate_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_register $inst]} {
        continue
      }
      set out [output_iterm $inst]
      if {$out eq "" || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [loads_through_buffers [$out getNet]] {
        if {[dict exists $drivers [[$load getInst] getName]]} {
          dict set relays [$inst getName] 1
          set removed [flatten_net [$out getNet]]
          if {$removed} {
            puts "Reset: removed $removed buffers from the output of [plain_name $inst]"
          }
          break
        }
      }
    }
  }
  foreach name [dict keys $relays] {
    set inst [$::reset_block findInst $name]
    if {![is_register $inst]} {
      continue
    }
    set first [[$inst findITerm D] getNet]
    if {$first ne "NULL" && [$first getFirstOutput] ne "NULL" && [is_register [[$first getFirstOutput] getInst]]} {
      dict set relays [[[$first getFirstOutput] getInst] getName] 1
    }
  }
  return $relays
}

# Move some loads of a net behind a new buffer, and return the buffer's output net
proc buffer_loads {net loads master cell_name net_name x y} {
  set buffer [new_cell $master $cell_name $x $y]
  set out [odb::dbNet_create $::reset_block $net_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [output_iterm $buffer] connect $out
  return $out
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Give a net's loads that carry no reset a buffer of their own
proc split_others {net others x y} {
  buffer_loads $net $others sg13g2_buf_8 reset_buf_split_$::split reset_net_split_$::split [expr {$x + 6 * $::reset_dbu}] $y
  puts "Reset: [llength $others] loads of [$net getName] that carry no reset moved behind reset_buf_split_$::split"
  incr ::split
}

# Strong driver at a pad's core-side pin, inside the core's edge and in front of no macro
proc drive_pad {name} {
  set pad [$::reset_block findInst $name.u_cell]
  set pin [$pad findITerm p2c]
  set pad_net [$pin getNet]
  set core [$::reset_block getCoreArea]
  set box [$pin getBBox]
  set margin [expr {2 * $::reset_dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach box $::region_boxes {
    if {$x > [$box xMin] - 4 * $margin && $x < [$box xMax] + 4 * $margin && $y > [$box yMin] - 4 * $margin && $y < [$box yMax] + 4 * $margin} {
      utl::error FLW 62 "A macro faces pad $name: its channel is missing."
    }
  }
  puts "Reset: removed [flatten_net $pad_net] buffers from the net of $name"
  set driven [buffer_loads $pad_net [input_iterms $pad_net] sg13g2_buf_16 ${name}_driver ${name}_driven $x $y]
  lappend ::reset_nets $pad_net $driven
  puts [format "Reset: driver of %s at %.1f %.1f um" $name [expr {$x / double($::reset_dbu)}] [expr {$y / double($::reset_dbu)}]]
  return $driven
}

# Drivers at the reset pad and at the SPI select, which resets the SPI target's frame
set ::split 0
find_regions
set driven {}
foreach pad {u_pad_rst_n u_pad_spi_cs_n} {
  lappend driven [drive_pad $pad]
}

# Find every net that carries a reset, and the cells that pass it on
set reset_nets [find_reset_nets $driven]
set relays [find_relays [lrange $reset_nets [llength $driven] end]]
puts "Reset: [llength $reset_nets] nets carry a reset, [dict size $relays] cells pass it on"

# Hand the loads that carry no reset on a synchronizer's output, such as the next scan flop,
# to a buffer of their own, so that no repair puts one between the synchronizer and its mux
foreach name [dict keys $relays] {
  set inst [$::reset_block findInst $name]
  set out [output_iterm $inst]
  if {![is_register $inst] || $out eq "" || [$out getNet] eq "NULL"} {
    continue
  }
  set net [$out getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $relays [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    lassign [inst_center $inst] x y
    split_others $net $others $x $y
  }
  lappend ::reset_nets $net
}

# Put a gate that feeds one reset gate right beside it, and hand its other loads to a buffer
foreach net [lrange $reset_nets [llength $driven] end] {
  set source [[$net getFirstOutput] getInst]
  set gates {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $relays [[$iterm getInst] getName]]} {
      lappend gates $iterm
    } elseif {[[$iterm getMTerm] getName] ni $::reset_pins} {
      lappend others $iterm
    }
  }
  if {[llength $gates] != 1 || [is_register $source]} {
    continue
  }
  lassign [inst_center [[lindex $gates 0] getInst]] x y
  place_at $source $x [expr {$y + 4 * $::reset_dbu}]
  puts "Reset: [plain_name $source] moved beside [plain_name [[lindex $gates 0] getInst]]"
  if {[llength $others]} {
    split_others $net $others $x [expr {$y + 4 * $::reset_dbu}]
  }

  # Give the reset gate a buffer of its own beside the source, and keep that buffer at the
  # top of the source's tree as the gate was, so that the gate's own tree adds no depth.
  set buffered [buffer_loads $net [lrange $gates 0 0] sg13g2_buf_8 reset_buf_gate_$::split \
                  reset_net_gate_$::split $x [expr {$y + 8 * $::reset_dbu}]]
  dict set relays reset_buf_gate_$::split 1
  lappend ::reset_nets $buffered
  incr ::split
}

# Root buffers behind the reset muxes, then a tree to every reset pin
foreach net $driven {
  build_tree $net [string map {_driven ""} [$net getName]] $relays
}
set tag 0
foreach net [lrange $reset_nets [llength $driven] end] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $::reset_pins} {
      incr resets
    }
  }
  if {$resets <= $::reset_fanout} {
    continue
  }
  set source [$net getFirstOutput]
  lassign [inst_center [$source getInst]] x y
  set rooted [buffer_loads $net [input_iterms $net] sg13g2_buf_16 reset_buf_root_$tag reset_net_root_$tag \
                [expr {$x + 6 * $::reset_dbu}] $y]
  lappend ::reset_nets $rooted
  build_tree $rooted $tag $relays
  incr tag
}
set ::reset_nets [lsort -unique [concat $::reset_nets $reset_nets]]

# Keep the tree as built, and give its long wires double spacing
foreach name [dict keys $relays] {
  [$::reset_block findInst $name] setDoNotTouch 1
}
foreach inst $::reset_cells {
  $inst setDoNotTouch 1
}
foreach net $::reset_nets {
  $net setDoNotTouch 1
}
create_ndr -name reset_spacing -spacing *2 -width *1
set spaced 0
foreach net $::reset_nets {
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne [lindex $::reset_level_cells 0]} {
    assign_ndr -ndr reset_spacing -net [$net getName]
    incr spaced
  }
}
global_connect
puts "Reset: [llength $::reset_cells] cells added, $spaced nets with double spacing"

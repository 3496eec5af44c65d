# Floorplan and scan check

# Targets of the floorplan
set target_utilization 53.0
set utilization_tolerance 2.0
set keepout_um 250.0
set scan_chains 2
set top_signal_layer Metal5
set lane_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set east_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Core supply pads on each edge: {VDD VSS IOVDD IOVSS}
set supply_pads {
  west  {0 0 1 1}
  north {2 2 0 0}
  east  {2 2 1 1}
  south {2 2 0 0}
}
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_total 50

set failures 0
proc pass {message} {
  puts "  pass  $message"
}
proc fail {message} {
  puts "  FAIL  $message"
  incr ::failures
}
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
proc plain {name} {
  string map {\\ ""} $name
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Read the flow's settings, where a later file overrides an earlier one
proc flow_settings {paths} {
  set settings [dict create]
  foreach path $paths {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $file
  }
  return $settings
}

# Read the pins' edges from the specification's pin table
proc spec_edges {path} {
  set edges [dict create]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set at [lsearch -regexp $lines {^\s+\* - Pin\s*$}]
  if {$at < 0} {
    error "$path has no pin table"
  }
  set row {Pin}
  foreach line [lrange $lines [expr {$at + 1}] end] {
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      if {[llength $row] >= 3} {
        dict set edges [lindex $row 0] [lindex $row 2]
      }
      set row [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
      break
    }
  }
  if {[llength $row] >= 3} {
    dict set edges [lindex $row 0] [lindex $row 2]
  }
  dict unset edges Pin
  set bits [dict create]
  dict for {pin edge} $edges {
    set pin [string map {` ""} $pin]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> base high low]} {
      for {set i $low} {$i <= $high} {incr i} {
        dict set bits "$base\[$i\]" $edge
      }
    } elseif {[regexp {^\w+$} $pin]} {
      dict set bits $pin $edge
    } else {
      error "cannot read pin $pin in $path"
    }
  }
  if {[dict size $bits] == 0} {
    error "$path lists no pins"
  }
  return $bits
}

# Return the edge of the die nearest to a box
proc nearest_edge {box die} {
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $least} {
      set best $edge
      set least $gap
    }
  }
  return $best
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Return the metal layers and box of a wire segment or via, a shape of a routed or special wire
proc shape_piece {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL" && [catch {$shape getBlockVia} via]} {
      set via [$shape getVia]
    }
    set layers [list [$via getBottomLayer] [$via getTopLayer]]
  } else {
    set layers [list [$shape getTechLayer]]
  }
  list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Return every segment and via of a routed wire as {layers x0 y0 x1 y1}
proc wire_pieces {wire} {
  set pieces {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      lappend pieces [shape_piece [$step cget -shape]]
    }
  }
  return $pieces
}

# Return the metal layers of every segment, patch and via of a routed wire as {layers x y}.
# The path iterator skips RECT patches, so the wire's own encoding is read here.
proc wire_layers {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set at {0 0}
  set drawn 0
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $code \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set drawn 0
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set at [lrange [$decoder getPoint] 0 1]
        if {$drawn} {
          lappend pieces [list [list $layer] {*}$at]
        }
        set drawn 1
      } \
      $::odb::dbWireDecoder_RECT {
        lappend pieces [list [list $layer] {*}$at]
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        set via [expr {$code == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set ends [list [$via getBottomLayer] [$via getTopLayer]]
        lappend pieces [list $ends {*}$at]
        set layer [lindex $ends [expr {[lindex $ends 0] eq $layer}]]
        set drawn 1
      }
  }
  return $pieces
}

# Follow a scan path from a net through buffers to its next scan element
proc scan_next {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match sg13g2_IOPad*Out* $master] && $pin eq "c2p" && [pad_port $inst] in $::scan_outputs} {
        lappend found [list pad $inst]
      } elseif {[string match sg13g2_and2_* $master] && $pin eq "A"
                && [source_port [[$inst findITerm B] getNet]] eq "test_mode"} {
        # The gate that holds a scan output low outside test mode. A gate with any other
        # select is functional logic, and a chain that ends there stops.
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the input port that drives a net through its pad and any buffers, or ""
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [[$driver getMTerm] getName] eq "p2c"} {
      return [pad_port $inst]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Return the port on a pad's outside pin
proc pad_port {pad} {
  set iterm [$pad findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc output_net {inst} {
  foreach pin {Q p2c} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

if {[catch {
  set def_file [need DEF_FILE]
  set spec_file [need SPEC_FILE]
  set flow_config [need FLOW_CONFIG]
  set growth [expr {[info exists ::env(CELL_GROWTH)] && $::env(CELL_GROWTH) ne "" ? double($::env(CELL_GROWTH)) : 1.0}]

  # Read the layout
  puts "Reading [llength [need LEF_FILES]] LEF files and $def_file"
  foreach lef [need LEF_FILES] {
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts [format "Die %.1f x %.1f um, core %.1f x %.1f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

  # Check the flow's settings
  puts "Flow settings in $flow_config"
  set settings [flow_settings $flow_config]
  foreach {name wanted} [list CORE_UTILIZATION_TARGET [expr {int($target_utilization)}] KEEPOUT_UM [expr {int($keepout_um)}] \
                           SCAN_CHAINS $scan_chains MAX_ROUTING_LAYER $top_signal_layer] {
    if {![dict exists $settings $name]} {
      fail "$name is not set"
    } elseif {[dict get $settings $name] ne $wanted} {
      fail "$name is [dict get $settings $name], not $wanted"
    } else {
      pass "$name = $wanted"
    }
  }

  # Check that the die is square
  puts "Die"
  if {[$die dx] == [$die dy]} {
    pass "square"
  } else {
    fail [format "not square: %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
  }

  # Sum the cell and macro areas
  puts "Utilization"
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" \
                && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cells * $growth + $macros) / $core_area}]
  set message [format "%.1f%% (cells %.0f um2 x %.2f, macros %.0f um2, core %.0f um2), target %.0f%% +/- %.0f" \
                 $utilization $cells $growth $macros $core_area $target_utilization $utilization_tolerance]
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass $message
  } else {
    fail $message
  }

  # Check the keep-out at the north-east core corner
  puts "Keep-out"
  set size [$block micronsToDbu $keepout_um]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set x0 [expr {$x1 - $size}]
  set y0 [expr {$y1 - $size}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [plain [$inst getName]]
    }
  }
  if {[llength $inside]} {
    fail "[llength $inside] instances lie in the keep-out, such as [lrange $inside 0 2]"
  } else {
    pass "no instance"
  }
  set wired {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
          lappend wired [plain [$net getName]]
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach piece [wire_pieces $wire] {
        lassign $piece layers px0 py0 px1 py1
        if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
          lappend wired [plain [$net getName]]
          break
        }
      }
    }
  }
  set wired [lsort -unique $wired]
  if {[llength $wired]} {
    fail "[llength $wired] nets are wired in the keep-out, such as [lrange $wired 0 2]"
  } else {
    pass "no wire"
  }

  # Check each pad's edge against the pin table and the supply plan
  puts "Pads"
  set wanted [spec_edges $spec_file]
  set misplaced {}
  dict for {port edge} $wanted {
    set pad [port_pad $block $port]
    if {$pad eq "NULL"} {
      lappend misplaced "$port has no pad"
    } elseif {[set side [nearest_edge [$pad getBBox] $die]] ne $edge} {
      lappend misplaced "$port is on the $side edge, not the $edge"
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] of [dict size $wanted] signal pads: [join [lrange $misplaced 0 3] {; }]"
  } else {
    pass "[dict size $wanted] signal pads on their edges"
  }
  set counted [dict create]
  set pads 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    incr pads
    if {$master in $supply_masters} {
      dict incr counted "[nearest_edge [$inst getBBox] $die] $master"
    }
  }
  dict for {edge counts} $supply_pads {
    foreach master $supply_masters count $counts {
      set found [expr {[dict exists $counted "$edge $master"] ? [dict get $counted "$edge $master"] : 0}]
      if {$found != $count} {
        fail "$found $master on the $edge edge, not $count"
      }
    }
  }
  pass "supply pads counted on every edge"
  if {$pads == $pad_total} {
    pass "$pads pads"
  } else {
    fail "$pads pads, not $pad_total"
  }

  # Check macro orientations
  puts "Macros"
  set lanes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {$orient ni {R0 MX}} {
      fail "[plain [$inst getName]] is placed $orient, not R0 or MX"
    }
    if {$master eq $lane_macro} {
      lappend lanes [list [[$inst getBBox] yMin] $inst]
    } elseif {$master ni $east_macros} {
      fail "[plain [$inst getName]] is an unexpected macro $master"
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set part_lanes [need NUM_LANES]
  if {[llength $lanes] != $part_lanes} {
    fail "the layout has [llength $lanes] lane macros and the ID register reports $part_lanes lanes"
  }
  set pairs 0
  for {set i 0} {$i + 1 < [llength $lanes]} {incr i 2} {
    set lower [lindex $lanes $i 1]
    set upper [lindex $lanes [expr {$i + 1}] 1]
    set names "[plain [$lower getName]] and [plain [$upper getName]]"
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
      fail "$names are [$lower getOrient] and [$upper getOrient], not MX below R0"
    } elseif {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
      fail "$names leave no channel between them"
    } else {
      incr pairs
    }
  }
  pass "[llength $lanes] lane macros, $pairs facing pairs checked"

  # Trace the scan chains from scan_in to scan_out
  puts "Scan chains"
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [plain [$inst getName]]]} {
      incr scan_flops
    }
  }
  set ::scan_outputs {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ::scan_outputs "scan_out\[$chain\]"
  }
  set lengths {}
  set stitched 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [port_pad $block "scan_in\[$chain\]"]
    if {$pad eq "NULL" || [output_net $pad] eq "NULL" || ![llength [scan_next [output_net $pad]]]} {
      lappend lengths 0
      continue
    }
    incr stitched
    set net [output_net $pad]
    set flops 0
    set latches 0
    set last ""
    set end ""
    set visited [dict create]
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        fail "chain $chain branches or stops after [expr {$last eq {} ? {its input} : [plain [$last getName]]}] ([llength $next] next elements)"
        break
      }
      lassign [lindex $next 0] kind inst
      if {[dict exists $visited [$inst getName]]} {
        fail "chain $chain loops at [plain [$inst getName]]"
        break
      }
      dict set visited [$inst getName] 1
      if {$kind eq "pad"} {
        set end $inst
        break
      }
      if {$kind eq "flop"} {
        incr flops
        set last $inst
      } else {
        incr latches
      }
      set net [output_net $inst]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [plain [$inst getName]], whose output is open"
        break
      }
    }
    lappend lengths $flops
    if {$end ne ""} {
      set expected [port_pad $block "scan_out\[$chain\]"]
      if {$end ne $expected} {
        fail "chain $chain ends at pad [plain [$end getName]], not at scan_out\[$chain\]"
      } elseif {$last ne "" && [string match *stage1* [plain [$last getName]]]} {
        fail "chain $chain ends on a synchronizer's first stage, [plain [$last getName]]"
      } else {
        pass "chain $chain: $flops flops, $latches lockup latches"
      }
    }
  }
  if {$stitched == 0} {
    puts "  note  the scan chains are not stitched yet, so they are not judged"
  } else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest <= 1} {
      pass "chains balanced within one flop ([join $lengths {, }])"
    } else {
      fail "chains unbalanced: [join $lengths {, }] flops"
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total == $scan_flops} {
      pass "all $scan_flops scan flops on a chain"
    } else {
      fail "$total of $scan_flops scan flops on the chains"
    }
  }

  # Spare cells: inputs tied low through their own tie cells, outputs open, but for inverters,
  # NANDs and NORs, whose output is then high, that tie register reset pins high (an ECO's use)
  puts "Spare cells"
  set spares [dict create]
  set loose {}
  set used 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      continue
    }
    dict incr spares $master
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set resets_only [expr {[llength [$net getBTerms]] == 0}]
          foreach load [$net getITerms] {
            if {$load ne $iterm && ([[$load getMTerm] getName] ne "RESET_B"
                                    || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]])} {
              set resets_only 0
            }
          }
          if {[regexp {^sg13g2_(inv|nand2|nor2)_} $master] && $resets_only} {
            incr used
          } else {
            lappend loose "$name/[[$iterm getMTerm] getName] drives [plain [$net getName]]"
          }
        }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"
          || ![string match spare_* [plain [[$driver getInst] getName]]]} {
        lappend loose "$name/[[$iterm getMTerm] getName] is not tied low by a spare tie cell"
      }
    }
  }
  if {![dict size $spares]} {
    puts "  note  the layout has no spare cells yet"
  } elseif {[llength $loose]} {
    fail "[llength $loose] spare cell pins are not as placed, such as [join [lrange $loose 0 2] {, }]"
  } else {
    set total [tcl::mathop::+ {*}[dict values $spares]]
    pass "$total spare cells, inputs tied and outputs open but $used that tie register reset pins high: [join [lmap {kind count} $spares {string cat $count { } [string map {sg13g2_ {}} $kind]}] {, }]"
  }

  # Check every segment and via of the signal wiring against the layer range
  puts "Routing layers"
  set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
  set bottom_signal_layer ""
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getRoutingLevel] == 1} {
      set bottom_signal_layer [$layer getName]
    }
  }
  set wired 0
  set pieces 0
  set outside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_pieces {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set net_pieces [wire_layers $wire]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend net_pieces [lrange [shape_piece $box] 0 2]
      }
    }
    if {![llength $net_pieces]} {
      continue
    }
    incr wired
    incr pieces [llength $net_pieces]
    foreach piece $net_pieces {
      lassign $piece layers px0 py0
      set levels [lmap layer $layers {$layer getRoutingLevel}]
      if {[tcl::mathfunc::min {*}$levels] < 1 || [tcl::mathfunc::max {*}$levels] > $top_level} {
        set names [join [lsort -unique [lmap layer $layers {$layer getName}]] /]
        lappend outside [format "%s on %s at %.3f %.3f um" [plain [$net getName]] $names [um $px0] [um $py0]]
        break
      }
    }
  }
  if {$wired == 0} {
    puts "  note  no signal net is routed yet"
  } elseif {[llength $outside]} {
    fail "[llength $outside] signal nets are wired outside $bottom_signal_layer to $top_signal_layer, such as [join [lrange $outside 0 2] {, }]"
  } else {
    pass "$pieces segments, patches and vias of $wired signal nets lie on $bottom_signal_layer to $top_signal_layer"
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: passed"
exit 0

# Queries shared by the layout scripts

# Flops and their scan twins
set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Return the name of an instance without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Return the lane macros, lowest lane first, as a list of {lane inst}
proc lane_macros {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
      continue
    }
    if {![regexp {gen_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
      utl::error FLW 1 "Lane macro [plain_name $inst] has no lane index in its name."
    }
    lappend lanes [list $lane $inst]
  }
  return [lsort -integer -index 0 $lanes]
}

# Return the areas that size the core and the channels, in um2, with every flop as a scan flop
proc plan_sizes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set growth $::env(CELL_GROWTH)

  set cells 0.0
  set macros 0.0
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twin [$master getName]]} {
      set master [$db findMaster [dict get $::scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area * $growth}]
      if {[regexp {^u_core\.(gen_lane\[\d+\]|[^.]+)\.} [plain_name $inst] -> unit]} {
        if {![dict exists $units $unit]} {
          dict set units $unit 0.0
        }
        dict set units $unit [expr {[dict get $units $unit] + $area * $growth}]
      }
    }
  }
  set lane 0.0
  dict for {unit area} $units {
    if {[string match gen_lane* $unit]} {
      set lane [expr {max($lane, $area)}]
    }
  }
  return [dict create cells $cells macros $macros lane $lane units $units]
}

# Return the cell area of the units whose names match a pattern
proc unit_area {sizes pattern} {
  set total 0.0
  dict for {unit area} [dict get $sizes units] {
    if {[string match $pattern $unit]} {
      set total [expr {$total + $area}]
    }
  }
  return $total
}

# Return the height of a lane channel for two lanes, on whole rows
proc channel_height {sizes macro_width row_height} {
  set need [expr {2.0 * [dict get $sizes lane] / $::env(LANE_CHANNEL_DENSITY) / $macro_width}]
  return [expr {ceil($need / $row_height) * $row_height}]
}

# Return the lane column on the row grid as offsets from the south core edge, in um: the lower
# edge of each lane macro, each channel as {bottom top}, and the height with a north room equal
# to the south one. Each lower macro takes whole rows, and so does each upper macro with the gap
# above it. An odd last lane faces a channel of half the height.
proc lane_column {count lane_height channel gap south row_height} {
  set rows_up {{length row_height} {expr {ceil($length / $row_height - 1e-6) * $row_height}}}
  set y [apply $rows_up $south $row_height]
  set south_room $y
  set macros {}
  set channels {}
  for {set index 0} {$index < $count} {incr index 2} {
    lappend macros $y
    set bottom [expr {$y + [apply $rows_up $lane_height $row_height]}]
    if {$index + 1 < $count} {
      set top [expr {$bottom + $channel}]
      lappend macros $top
    } else {
      set top [expr {$bottom + [apply $rows_up [expr {$channel / 2.0}] $row_height]}]
    }
    lappend channels [list $bottom $top]
    set y [expr {$index + 1 < $count ? $top + $lane_height : $top}]
    if {$index + 2 < $count} {
      set y [expr {$top + [apply $rows_up [expr {$y - $top + $gap}] $row_height]}]
    }
  }
  return [dict create macros $macros channels $channels south $south_room height [expr {$y + $south_room}]]
}

# Return the pad cell of a chip port, such as scan_en or scan_out[1]
proc pad_cell {port} {
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> signal bit]} {
    set pattern "gen_pad_$signal\\\[$bit\\\].u_pad.*"
  } else {
    set pattern "u_pad_$port.*"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]
        && [string match $pattern [plain_name $inst]]} {
      return $inst
    }
  }
  utl::error FLW 2 "No pad cell found for port $port."
}

# Return the core side net of a pad cell
proc pad_net {port} {
  set inst [pad_cell $port]
  foreach pin {p2c c2p} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Macro placement

source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $::dbu}]
set ::core_y0 [expr {double([$core yMin]) / $::dbu}]
set ::core_x1 [expr {double([$core xMax]) / $::dbu}]
set ::core_y1 [expr {double([$core yMax]) / $::dbu}]
set ::site_width 0.48
set ::row_height 3.78
set gap $::env(PAIR_GAP_UM)
set sizes [plan_sizes]

# Snap a coordinate up onto the rows or sites of the core
proc on_rows {y} {
  return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}]
}
proc on_sites {x} {
  return [expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-6) * $::site_width}]
}

# Place a macro with its lower left corner at x y and fix it
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro: %-44s %-3s at %8.2f %8.2f" [plain_name $inst] $orient $x $y]
}

# Block a rectangle for placement
proc block_placement {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
}

# Stack the lanes in facing pairs, the lower one flipped so both pin edges face the channel
set lanes [lane_macros]
set macro [[lindex $lanes 0 1] getMaster]
set lane_width [expr {double([$macro getWidth]) / $::dbu}]
set lane_height [expr {double([$macro getHeight]) / $::dbu}]
set channel [channel_height $sizes $lane_width $::row_height]

# Keep a given floorplan's channels where the cells fit in them
proc kept_channel {name need} {
  if {![info exists ::env($name)]} {
    return $need
  }
  if {$need > $::env($name)} {
    utl::error FLW 44 [format "%s of %.2f um is less than the %.2f um that the cells need." $name $::env($name) $need]
  }
  return $::env($name)
}
set channel [kept_channel LANE_CHANNEL_UM $channel]
set column_x0 [on_sites [expr {$::core_x0 + $::env(WEST_STRIP_UM)}]]
set column_x1 [expr {$column_x0 + $lane_width}]
puts [format "Macro: lane cells %.0f um2 at most, channel %.2f um for two lanes at %.0f%% density" \
        [dict get $sizes lane] $channel [expr {100.0 * 2 * [dict get $sizes lane] / $lane_width / $channel}]]

# Place the column that the floorplan sized, and stop where it outgrows the core
set column [lane_column [llength $lanes] $lane_height $channel $gap $::env(PAD_CHANNEL_UM) $::row_height]
set core_height [expr {$::core_y1 - $::core_y0}]
if {[dict get $column height] > $core_height + 1e-6} {
  utl::error FLW 40 [format "The lane column needs %.2f um of a %.2f um core." [dict get $column height] $core_height]
}
set pad_channel [expr {$::core_y0 + [dict get $column south]}]
foreach lane $lanes offset [dict get $column macros] {
  set orient [expr {[lindex $lane 0] % 2 ? "R0" : "MX"}]
  place_macro_at [lindex $lane 1] $column_x0 [expr {$::core_y0 + $offset}] $orient
}

# Block the gap between back to back pairs
foreach lower [lrange [dict get $column channels] 0 end-1] upper [lrange [dict get $column channels] 1 end] {
  set gap_y0 [expr {$::core_y0 + [lindex $lower 1] + $lane_height}]
  set gap_y1 [expr {$::core_y0 + [lindex $upper 0] - [apply {{h r} {expr {ceil($h / $r - 1e-6) * $r}}} $lane_height $::row_height]}]
  block_placement $column_x0 $gap_y0 $column_x1 $gap_y1
}

# Find the detector and combiner macros
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  switch -glob -- "[[$inst getMaster] getName] $name" {
    "RM_IHPSG13_1P_256x32_* *u_det_energy*" { set mask $inst }
    "RM_IHPSG13_1P_512x32_* *u_det_sync*" { set preamble $inst }
    "RM_IHPSG13_1P_512x32_* *u_comb*" { set combiner $inst }
  }
}
foreach kind {mask preamble combiner} {
  if {![info exists $kind]} {
    utl::error FLW 41 "No $kind macro found."
  }
}

# Stack them on the east edge, below the keep-out and never rotated, pins facing their logic
set east_width [expr {double([[$combiner getMaster] getWidth]) / $::dbu}]
set east_x [expr {$::core_x1 - $east_width}]
set east_x [expr {$::core_x0 + floor(($east_x - $::core_x0) / $::site_width) * $::site_width}]
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# Size their channels for the logic that reads them, spread from the lane column to the core edge
proc logic_channel {area width} {
  return [expr {ceil($area / $::env(LANE_CHANNEL_DENSITY) / $width / $::row_height) * $::row_height}]
}
set east_span [expr {$::core_x1 - $column_x1}]
set comb_channel [logic_channel [expr {[unit_area $sizes u_comb*] + [unit_area $sizes u_det_sync*]}] $east_span]
set mask_channel [logic_channel [unit_area $sizes u_det_energy*] $east_span]
set comb_channel [kept_channel COMB_CHANNEL_UM $comb_channel]
set mask_channel [kept_channel MASK_CHANNEL_UM $mask_channel]
puts [format "Macro: east channels %.2f um for the combiner and preamble search, %.2f um for the detector" \
        $comb_channel $mask_channel]

set y $pad_channel
place_macro_at $combiner $east_x $y MX
set y [expr {[on_rows [expr {$y + [macro_height $combiner]}]] + $comb_channel}]
place_macro_at $preamble $east_x $y R0
set y [on_rows [expr {$y + [macro_height $preamble] + $gap}]]
block_placement $east_x [expr {$y - $gap}] $::core_x1 $y
place_macro_at $mask $east_x $y MX
set y [expr {$y + [macro_height $mask] + $mask_channel}]

# Keep the north east corner free on every layer
set keepout $::env(KEEPOUT_UM)
set keep_x0 [expr {$::core_x1 - $keepout}]
set keep_y0 [expr {$::core_y1 - $keepout}]
if {$y > $keep_y0} {
  utl::error FLW 42 "The east macros reach into the keep-out."
}
block_placement $keep_x0 $keep_y0 $::core_x1 $::core_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {round($keep_x0 * $::dbu)}] [expr {round($keep_y0 * $::dbu)}] \
      [expr {round($::core_x1 * $::dbu)}] [expr {round($::core_y1 * $::dbu)}]
  }
}
puts [format "Macro: keep-out %.2f %.2f %.2f %.2f on every layer" $keep_x0 $keep_y0 $::core_x1 $::core_y1]

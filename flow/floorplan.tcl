# Die and core from the cell area

source $::env(FLOW_DIR)/queries.tcl

set sizes [plan_sizes]
set site_width 0.48
set row_height 3.78
set track_y 0.42
set margin $::env(CORE_MARGIN_UM)

# Size the core for the target utilization
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {([dict get $sizes cells] + [dict get $sizes macros]) / $utilization}]
set core_side [expr {sqrt($core_area)}]

# Fit the lane column, with the channel that macro placement will use, in the core
set macro [[lindex [lane_macros] 0 1] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set channel [channel_height $sizes $macro_width $row_height]
if {[info exists ::env(LANE_CHANNEL_UM)]} {
  set channel $::env(LANE_CHANNEL_UM)
}
set lanes [llength [lane_macros]]
set column [lane_column $lanes $macro_height $channel $::env(PAIR_GAP_UM) $::env(PAD_CHANNEL_UM) $row_height]
set column_height [dict get $column height]

# Put the core on the cell grid, the die on whole microns
set die [expr {int(ceil($core_side + 2 * $margin))}]
if {[info exists ::env(DIE_SIZE_UM)]} {
  if {$die > $::env(DIE_SIZE_UM)} {
    utl::error FLW 43 "The cells need a die of $die um, more than the kept $::env(DIE_SIZE_UM) um."
  }
  set die $::env(DIE_SIZE_UM)
}
set x0 [expr {ceil($margin / $site_width) * $site_width}]
set y0 [expr {ceil($margin / $track_y) * $track_y}]
set x1 [expr {$x0 + floor(($die - $margin - $x0) / $site_width) * $site_width}]
set y1 [expr {$y0 + floor(($die - $margin - $y0) / $row_height) * $row_height}]

# Stop where the column outgrows the core's rows, which start and end on the die's row grid
set core_height [expr {(floor($y1 / $row_height + 1e-6) - ceil($y0 / $row_height - 1e-6)) * $row_height}]
if {$column_height > $core_height + 1e-6} {
  utl::error FLW 45 [format "The lane column of %d lanes needs %.2f um with %.2f um channels (%d rows), %.2f um rooms and %.2f um gaps, more than the %.2f um core at %.0f%%." \
    $lanes $column_height $channel [expr {round($channel / $row_height)}] [dict get $column south] $::env(PAIR_GAP_UM) \
    $core_height $::env(CORE_UTILIZATION_TARGET)]
}

puts [format "Floorplan: cells %.0f um2 (with scan and %.2f growth), macros %.0f um2" \
        [dict get $sizes cells] $::env(CELL_GROWTH) [dict get $sizes macros]]
puts [format "Floorplan: core %.1f um square at %.0f%%, lane column %.2f um with %.2f um channels at %.0f%% local density" \
        $core_side $::env(CORE_UTILIZATION_TARGET) $column_height $channel \
        [expr {100.0 * 2 * [dict get $sizes lane] / $macro_width / $channel}]]
puts [format "Floorplan: die %d um, core %.2f %.2f %.2f %.2f" $die $x0 $y0 $x1 $y1]

# List the units' cell areas that sized the core and channels
dict for {unit area} [dict get $sizes units] {
  puts [format "Floorplan: unit %-16s %9.0f um2" $unit $area]
}

set ::env(DIE_AREA) "0 0 $die $die"
set file [open $::env(RESULTS_DIR)/die_size_um.txt w]
puts $file $die
close $file
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]

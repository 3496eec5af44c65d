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

# Make room for the lane column if it is taller
set macro [[lindex [lane_macros] 0 1] getMaster]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set channel [channel_height $sizes $macro_width $row_height]
set lanes [llength [lane_macros]]
set pairs [expr {($lanes + 1) / 2}]
set column [expr {$lanes * $macro_height + $pairs * $channel + ($pairs - 1) * $::env(PAIR_GAP_UM)}]
set core_side [expr {max($core_side, $column + 2 * $row_height)}]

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

puts [format "Floorplan: cells %.0f um2 (with scan and %.2f growth), macros %.0f um2" \
        [dict get $sizes cells] $::env(CELL_GROWTH) [dict get $sizes macros]]
puts [format "Floorplan: core %.1f um square at %.0f%%, lane column %.1f um with %.2f um channels" \
        $core_side $::env(CORE_UTILIZATION_TARGET) $column $channel]
puts [format "Floorplan: die %d um, core %.2f %.2f %.2f %.2f" $die $x0 $y0 $x1 $y1]

set ::env(DIE_AREA) "0 0 $die $die"
set file [open $::env(RESULTS_DIR)/die_size_um.txt w]
puts $file $die
close $file
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]

# Figures of a stage for the runs table

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE_SDC)
set ::clock_tree_built [expr {[string index $::env(STAGE) 0] >= 4}]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(RESULTS_DIR)/$::env(STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef
} elseif {[string index $::env(STAGE) 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
}
set die [$block getDieArea]
puts [format "Figure: stage %s" $::env(STAGE)]
puts [format "Figure: die %.0f um square, cells %d, cell area %.0f um2" [expr {[$die dx] / double($dbu)}] $cells $cell_area]
report_worst_slack -max -digits 3
report_wns -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 3

# Timing repair on the routed layout

# Repair on extracted wires what the estimates of placement and global routing missed. The
# fast corner is extracted at nominal capacitance here, and sign-off reads it at 0.88 times
# that, so hold gets a margin of its own: in layout r11 a scan input met hold by 0.1 ns on the
# estimates and missed by 0.012 ns at sign-off. Run one round each, without repair_design,
# since a third round of r11's first try stopped in the buffering step.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -rounds 1 -skip_design -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args $extract_args

# Repair hold in scan capture as well, then return to the functional constraints, as after the
# tree. Capture's constraints are read on top of the functional ones, whose output limits then
# misstate setup by up to 3.2 ns, so setup gets a margin that asks for no repair. The SPI
# inputs keep the fixed delay of the tree stage (flow/post_cts.tcl) and no repair.
read_sdc [file join $::env(FLOW_DIR) .. constraints plcrx_capture.sdc]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports {spi_mosi spi_cs_n}]
repair_routed_timing -rounds 1 -skip_design -setup_margin -10.0 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args $extract_args
unset_path_exceptions -hold -from [get_ports {spi_mosi spi_cs_n}]
unset_case_analysis [get_ports {test_mode scan_en}]
unset_output_delay -clock clk [get_ports {afe_en sts_irq sts_lock scan_out[*]}]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Tie cells at macro pins in groups, and the nets whose pins changed routed again. Grouped
# after the first repair on the global placement, the ties moved the detailed placement and
# the tree: three layouts so built (r16a, r16c, r16d) ended with 0.350 to 0.365 ns of clk skew
# at slow, against 0.227 ns for the same flow without them (r15). On the routed layout no
# other cell moves: each group's tie cell takes the place of its first pin's, and the others
# leave room for fill.
source $::env(FLOW_DIR)/queries.tcl
global_route -start_incremental
source $::env(FLOW_DIR)/tie_groups.tcl
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/tie_route_drc.rpt -verbose 1
puts "Ties: [check_antennas -report_file $::env(REPORTS_DIR)/tie_antennas.log] antenna violations, [check_wiring] wiring faults after routing"

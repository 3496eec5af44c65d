# Timing repair after the clock tree

# Buffer the tree's wires over 250 um, such as a leaf buffer's 575 um run to the ADC clock mux
repair_clock_nets -max_wire_length 250

# Read the constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Repair hold in scan capture too, where the ADC and SPI registers run on clk and their
# input pins are timed against it, then return to the functional constraints.
read_sdc [file join [file dirname $::env(FLOW_SDC)] .. constraints plcrx_capture.sdc]
set_propagated_clock [all_clocks]
repair_timing_helper -hold

# read_sdc adds to the constraints in force, so take off what capture set and the functional
# file does not set again: the case values of the test ports, and the output delays of the
# status and scan pins against clk. The later stages and the final report then time the
# functional constraints alone.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_output_delay -clock clk [get_ports {afe_en sts_irq sts_lock scan_out[*]}]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Buffer the test-mode select at its pad. Case analysis holds it constant, so repair leaves
# the long net alone, and the pad's core-side driver would see a slow edge.
set test_mode_net [get_nets -of_objects [get_pins u_pad_test_mode.u_cell/p2c]]
insert_buffer -net $test_mode_net -buffer_cell sg13g2_buf_8 -buffer_name test_mode_buffer -net_name test_mode_buffered

detailed_placement
check_placement -verbose

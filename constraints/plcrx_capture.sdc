# Scan capture mode

set plcrx_mode capture
set core_period 40.0
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints plcrx_clocks.sdc]

# One capture pulse at the shift rate: the test muxes keep every register on clk, so the
# paths between the functional domains are timed as one clock, hold included.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free here: the tester lowers it after the last shift edge and raises it
# after the capture edge, each time within the first quarter of the period after a clk edge
# at the pad, so both of its edges are timed from the ports file's input delay to every
# scan-enable pin and clock gate's test enable, setup at the next edge and hold at the same.

source [file join $constraints plcrx_ports.sdc]

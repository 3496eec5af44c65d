# Scan capture mode

set plcrx_mode capture
set core_period 40.0
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints plcrx_clocks.sdc]

# One capture pulse at the shift rate: the test muxes keep every register on clk, so the
# paths between the functional domains are timed as one clock, hold included.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints plcrx_ports.sdc]

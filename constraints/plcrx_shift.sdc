# Scan shift mode

set plcrx_mode shift
set core_period 40.0
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints plcrx_clocks.sdc]

# Shift at 25 MHz: the test muxes put every register on clk and the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints plcrx_ports.sdc]

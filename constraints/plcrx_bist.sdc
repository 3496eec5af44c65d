# Memory BIST mode

set plcrx_mode bist
set core_period 8.68
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints plcrx_clocks.sdc]

# The BIST runs at speed with test mode off, so the outside clocks stay on their domains.
set_case_analysis 0 [get_ports test_mode]

# scan_en acts only with test_mode high, and the tester keeps it low during the BIST.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints plcrx_ports.sdc]

# Functional mode

set plcrx_mode func
set core_period 8.68
set constraints [file dirname [file normalize [info script]]]
source [file join $constraints plcrx_clocks.sdc]

# Scan is off in normal reception, which keeps the test muxes on adc_clk and spi_sck.
set_case_analysis 0 [get_ports test_mode]

# scan_en must be low outside test mode. The layout flow can leave it free with
# SDC_SCAN_EN_FREE=1, so that the scan paths also get hold repair.
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints plcrx_ports.sdc]

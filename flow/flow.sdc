# Layout constraints

# Leave scan_en free in the functional constraints, so that the scan paths get hold repair.
set ::env(SDC_SCAN_EN_FREE) 1
source [file join [file dirname [file normalize [info script]]] .. constraints plcrx_func.sdc]

# scan_en changes only in test mode, within the first 10 ns of a 40 ns scan cycle, so its
# setup has four core periods here and its hold stays at the launching edge. Sign-off times
# it in capture at the scan period, with the tester's window as input delay.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# scan_en is held in functional mode, and in shift mode the ADC and SPI registers run on
# clk, so its setup paths into those two domains are false in every mode.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {adc_clk spi_sck}]

# Bond pads carry no timing, so their pins are no endpoints.
set bond_pins [get_pins -quiet IO_BOND_*/pad]
if {[llength $bond_pins]} {
  set_false_path -to $bond_pins
}

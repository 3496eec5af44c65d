# Port budgets, asynchronous inputs and clock crossings

# Set by the mode file: plcrx_mode and core_period, after clocks, case analysis and loads.
source /opt/signoff/sdc.tcl

# Board and tester pins of the core clock take a quarter of its period. That leaves an output
# pad's 4 to 5 ns into the 10 pF board load inside the cycle, and matches the tester's strobe
# in scan shift.
set core_share [expr {0.25 * $core_period}]
set core_clock [at_mean_arrival clk]

# core clock: status and AFE enable
set_output_delay {*}$core_clock -max $core_share [get_ports {afe_en sts_irq sts_lock}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {afe_en sts_irq sts_lock}]

# core clock: scan ports
set_input_delay {*}$core_clock -max $core_share [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $core_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
if {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)} {
  set_input_delay {*}$core_clock -max $core_share [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}

if {$plcrx_mode in {shift capture}} {
  # In test mode the test muxes clock the ADC and SPI registers from clk, and the tester
  # drives and strobes their pins against it.
  set_input_delay {*}$core_clock -max $core_share [get_ports {adc_data[*] spi_mosi spi_cs_n}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {adc_data[*] spi_mosi spi_cs_n}]
  set_output_delay {*}$core_clock -max $core_share [get_ports {afe_gain[*] spi_miso}]
  set_output_delay {*}$core_clock -min 0.0 [get_ports {afe_gain[*] spi_miso}]
} else {
  # ADC interface, 40% of the ADC clock period each way
  set adc_clock [at_mean_arrival adc_clk]
  set adc_share [expr {0.4 * 833.3}]
  set_input_delay {*}$adc_clock -max $adc_share [get_ports {adc_data[*]}]
  set_input_delay {*}$adc_clock -min 0.0 [get_ports {adc_data[*]}]
  set_output_delay {*}$adc_clock -max $adc_share [get_ports {afe_gain[*]}]
  set_output_delay {*}$adc_clock -min 0.0 [get_ports {afe_gain[*]}]

  # SPI interface, mode 0: the host drives MOSI and CS_n after a falling SCK edge and takes
  # MISO on the rising edge after the one that launched it.
  set spi_clock [at_mean_arrival spi_sck]
  set_input_delay {*}$spi_clock -max 20.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay {*}$spi_clock -min 0.0 [get_ports {spi_mosi spi_cs_n}]
  set_output_delay {*}$spi_clock -max 25.0 [get_ports spi_miso]
  set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

  # Bound every path between clk and an outside clock to one core period from the launching
  # clock pin. The flag, toggles and requests cross through two-stage synchronizers, and the
  # words they qualify stay still for at least two cycles of the receiving clock, so the bound
  # only keeps the bits of a word together. Hold has no meaning between unrelated clocks.
  foreach {launch capture} {adc_clk clk clk adc_clk spi_sck clk clk spi_sck} {
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $core_period
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Reset, mains zero-cross and BIST request are asynchronous. rst_n asserts at once and is
# released through synchronizers, and the other two are synchronized to clk, so each needs only
# a bound of one functional core period and no hold check.
set async_bound 8.68
set_max_delay -from [get_ports {rst_n zc_in bist_en}] $async_bound
set_false_path -hold -from [get_ports rst_n]

# zc_in and bist_en also get a zero input delay against clk. The timer counts a register input
# as constrained only with a clocked arrival, and the bound above still replaces the setup
# check at their synchronizers. Their hold check stays, and needs no more than the pad's delay.
set_input_delay {*}$core_clock 0.0 [get_ports {zc_in bist_en}]

# rst_n and spi_cs_n switch the MISO pad's enable with no clock between. The host takes MISO
# only from edge 33, and the next target drives the line one SCK period after spi_cs_n rises,
# so the pad must follow them within 30 ns. The bound ends at a port, where the 25 ns output
# budget is taken off it, and the 20 ns input budget of spi_cs_n counts in the arrival.
set_max_delay -from [get_ports {rst_n spi_cs_n}] -to [get_ports spi_miso] 75.0
set_false_path -hold -from [get_ports {rst_n spi_cs_n}] -to [get_ports spi_miso]

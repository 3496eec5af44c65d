# Port budgets, asynchronous inputs and clock crossings

# Set by the mode file: plcrx_mode and core_period, after clocks, case analysis and loads.

# Every budget counts from the edge at the clock's pin, where the board and the tester see it,
# so the clock tree's insertion delay is spent inside the chip's share.

# Board and tester pins of the core clock take a quarter of its period. That leaves an output
# pad's 4 to 5 ns into the 9 pF board load inside the cycle, and matches the tester's strobe
# in scan shift.
set core_share [expr {0.25 * $core_period}]

# core clock: status and AFE enable
# The host reads these as levels without a clock, and the pad alone takes about 4 ns into the
# 9 pF board load at slow, so in normal operation they are bounded to two core periods
# from the clock pin instead of given an output delay. The tester strobes them against clk
# in shift and capture, with the quarter.
if {$plcrx_mode in {shift capture}} {
  set_output_delay -clock clk -max $core_share [get_ports {afe_en sts_irq sts_lock}]
  set_output_delay -clock clk -min 0.0 [get_ports {afe_en sts_irq sts_lock}]
} else {
  # Level outputs: settle within two core periods, no hold requirement at the host
  set_max_delay [expr {2.0 * $core_period}] -to [get_ports {afe_en sts_irq sts_lock scan_out[*]}]
  set_false_path -hold -to [get_ports {afe_en sts_irq sts_lock scan_out[*]}]
}

# core clock: scan ports
set_input_delay -clock clk -max $core_share [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
if {$plcrx_mode in {shift capture}} {
  set_output_delay -clock clk -max $core_share [get_ports {scan_out[*]}]
  set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
}
# core clock: scan enable
# The tester moves scan_en within the quarter after a clk edge, as the other test inputs.
# Shift holds it at 1 and capture times both of its edges. The layout flow leaves it free in
# func too (SDC_SCAN_EN_FREE).
if {$plcrx_mode in {shift capture} ||
    ([info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE))} {
  set_input_delay -clock clk -max $core_share [get_ports scan_en]
  set_input_delay -clock clk -min 0.0 [get_ports scan_en]
}

if {$plcrx_mode in {shift capture}} {
  # In test mode the test muxes clock the ADC and SPI registers from clk, and the tester
  # drives and strobes their pins against it.
  set_input_delay -clock clk -max $core_share [get_ports {adc_data[*] spi_mosi spi_cs_n}]
  set_input_delay -clock clk -min 0.0 [get_ports {adc_data[*] spi_mosi spi_cs_n}]
  set_output_delay -clock clk -max $core_share [get_ports {afe_gain[*] spi_miso}]
  set_output_delay -clock clk -min 0.0 [get_ports {afe_gain[*] spi_miso}]
} else {
  # ADC interface, 40% of the ADC clock period each way
  set adc_share [expr {0.4 * 833.3}]
  set_input_delay -clock adc_clk -max $adc_share [get_ports {adc_data[*]}]
  set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_data[*]}]
  set_output_delay -clock adc_clk -max $adc_share [get_ports {afe_gain[*]}]
  set_output_delay -clock adc_clk -min 0.0 [get_ports {afe_gain[*]}]

  # SPI interface, mode 0: the host drives MOSI and CS_n within 20 ns after a falling SCK
  # edge, so they reach the pins 5 ns before the rising edge that takes them, and it takes
  # MISO on the rising edge after the one that launched it.
  set_input_delay -clock spi_sck -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
  set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

  # rst_n reaches the SPI frame registers through the frame reset, which stays asserted while
  # spi_cs_n is high. The host holds spi_cs_n high for 50 ns after rst_n rises, so rst_n must
  # be at those reset pins within 50 ns, and spi_cs_n then releases them under its own
  # recovery check against spi_sck.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks spi_sck] 50.0

  # Bound every path between clk and an outside clock to one core period from the launching
  # clock pin. The flag, toggles and requests cross through two-stage synchronizers, and the
  # words they qualify stay still for at least two cycles of the receiving clock, so the bound
  # only keeps the bits of a word together. Hold has no meaning between unrelated clocks.
  foreach {launch capture} {adc_clk clk clk adc_clk spi_sck clk clk spi_sck} {
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $core_period
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Reset, mains zero-cross and BIST request are asynchronous and get no input delay. rst_n asserts
# at once and is released through synchronizers, and the other two are synchronized to clk, so
# each needs only a bound of one functional core period and no hold check. The modes set no value
# on bist_en, because it feeds only its synchronizer and a case value would hide that crossing.
set async_bound 8.68
set_max_delay -from [get_ports {zc_in bist_en}] $async_bound
set_false_path -hold -from [get_ports {rst_n zc_in bist_en}]

# In test mode rst_n bypasses its synchronizers and reaches the registers directly, so the
# tester changes it only while clk is stopped. The bound of one tester period keeps its tree short.
if {$plcrx_mode in {shift capture}} {
  set_max_delay -from [get_ports rst_n] $core_period
} else {
  set_max_delay -from [get_ports rst_n] $async_bound
}

# The layout flow's timer counts a register input as constrained only with a clocked arrival,
# so its constraints (SDC_SCAN_EN_FREE set) also give zc_in and bist_en a zero input delay
# against clk. The bound above still replaces their setup check. Sign-off reads them without.
if {[info exists ::env(SDC_SCAN_EN_FREE)] && $::env(SDC_SCAN_EN_FREE)} {
  set_input_delay -clock clk 0.0 [get_ports {zc_in bist_en}]
}

# rst_n and spi_cs_n switch the MISO pad's enable with no clock between. The host takes MISO
# only from edge 33, and the next target drives the line one SCK period after spi_cs_n rises,
# so the pad must follow them within 30 ns. The bound ends at a port, where the 25 ns output
# budget is taken off it, and the 20 ns input budget of spi_cs_n counts in the arrival.
set_max_delay -from [get_ports {rst_n spi_cs_n}] -to [get_ports spi_miso] 75.0
set_false_path -hold -from [get_ports {rst_n spi_cs_n}] -to [get_ports spi_miso]

# The MISO bond pad's pin lies on the port's node, beyond the pad, and has no output delay.
# Bound rst_n to it as to the port, less the 25 ns output budget, instead of the 8.68 ns of
# the asynchronous inputs, which would otherwise end there too.
set miso_bond_pin [get_pins -quiet IO_BOND_u_pad_spi_miso.u_cell/pad]
if {[llength $miso_bond_pin]} {
  set_max_delay -from [get_ports rst_n] -to $miso_bond_pin 50.0
}

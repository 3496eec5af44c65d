# Clocks and electrical environment

# Set by the mode file: plcrx_mode (func, shift, capture or bist) and core_period in ns.

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# outside clocks, stopped in test mode where the test muxes put their domains on clk
if {$plcrx_mode ni {shift capture}} {
  create_clock -name adc_clk -period 833.3 [get_ports adc_clk]
  create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
}

# margins on every clock
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# tree built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tree is held to 250 ps at the slow corner, which keeps the clock pins under 150 ps at
# the typical one. The clock pads' outside pins are driven by the board and are left to it.
set_max_transition -clock_path 0.25 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads in pF, the libraries' unit: a 9 pF board load on every output, in
# every mode, as the interface specification's pin table gives it
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 9.0 [all_outputs]

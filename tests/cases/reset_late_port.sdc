# Reset port that settles 20 ns after the clock edge

set_input_delay -clock clk 20.0 [get_ports rst_n]

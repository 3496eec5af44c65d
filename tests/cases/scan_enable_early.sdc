# scan_en allowed to change 3 ns before the clk edge at the pad
set_input_delay -clock clk -min -3.0 [get_ports scan_en]

# Leave the first scan output gate without its test_mode select, so that chain 0 stops there
s/( scan_out_gate_0 B ) //

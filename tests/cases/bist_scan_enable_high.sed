# Hold scan enable high at every register behind a lockup latch, which the netlist monitor
# watches; scripts/lockup_registers.py writes one line for each of them
/^ sg13g2_sdfrbpq_[0-9]* LOCKUP_REGISTER  (/,/);$/ s/\.SCE([^)]*)/.SCE(1'b1)/

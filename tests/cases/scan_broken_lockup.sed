# Tie the D input of the first lockup latch low, which cuts chain 0 where it crosses clocks
/^ sg13g2_dllrq_1 scan_lockup_0_0 /s/\.D([^)]*)/.D(1'b0)/

# Raise the setup time of the second register of u_det_sync's host trail past the
# 8.68 ns clock period, at both edges of its D pin
/(INSTANCE u_core\\\.u_det_sync\\\.host_trail\\\[1\\\]\\\$_DFF_PN0_)/,/^ (CELL/ s/(SETUP (\(posedge\|negedge\) D) (posedge CLK) ([-0-9.:]*))/(SETUP (\1 D) (posedge CLK) (9.0000::9.0000))/

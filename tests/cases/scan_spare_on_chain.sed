# Name the clk reset synchronizer's first stage as a spare cell, so that a spare flop lies on a chain
s/^ sg13g2_sdfrbpq_1 \\u_core\.u_rst_sync_clk\.u_sync\.stage1\$_DFF_PN0_  (/ sg13g2_sdfrbpq_1 spare_on_chain_flop (/

# Tie high the reset pin of the first address register of u_det_sync's macro port
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\.u_det_sync\.addr_q\[0\]\$_DFF_PN0_  (/,/);$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

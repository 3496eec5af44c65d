# Tie high the reset pin of the write enable register of u_det_sync's macro port, which the RTL resets
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\.u_det_sync\.wen_q\$_DFF_PN0_  (/,/);$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/

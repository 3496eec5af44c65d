# Hold scan enable high at the register of u_det_sync's host trail that follows a lockup latch
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\.u_det_sync\.host_trail\[0\]\$_DFF_PN0_  (/,/);$/ s/\.SCE([^)]*)/.SCE(1'b1)/

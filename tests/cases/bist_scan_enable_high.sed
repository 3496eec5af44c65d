# Hold scan enable high at the MBIST request synchronizer's first stage, which follows a
# lockup latch on layout r15 and takes every edge of clk
/^ sg13g2_sdfrbpq_[0-9]* \\u_core\.u_mbist\.u_sync_bist\.stage1\$_DFF_PN0_  (/,/);$/ s/\.SCE([^)]*)/.SCE(1'b1)/

# Mask macro address bit 7 driven from the rst_n pad
/u_core\.u_det_energy\.u_mask_sram\.u_macro /,/;/ s/\.A_ADDR({[^,]*,/.A_ADDR({u_pad_rst_n_driven,/

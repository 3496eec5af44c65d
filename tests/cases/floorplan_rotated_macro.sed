# Turn the mask macro by 90 degrees, which leaves its supply stripes beside the Metal5 straps
s/\(u_mask_sram\.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 W ;/

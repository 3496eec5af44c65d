# det_sync.sv:169, the BIST data bit of the preamble macro stuck at 1, so that the March
# writes ones where it must write zeros
/\.bist_data   (bist_data),/s/(bist_data)/(1'b1)/

# det_sync.sv:167, the BIST read enable of the preamble macro stuck at 1
/\.bist_ren    (bist_ren),/s/(bist_ren)/(1'b1)/

# Raise the setup time of the scan enable pin of the combiner's macro enable register past
# the 40 ns scan period, so that every edge of scan_en is a timing check there
/(INSTANCE u_core\\\.u_comb\\\.men_q\\\$_DFF_PN0_)/,/^ (CELL/ s/(SETUP (\(posedge\|negedge\) SCE) (posedge CLK) ([-0-9.:]*))/(SETUP (\1 SCE) (posedge CLK) (39.0000::39.0000))/

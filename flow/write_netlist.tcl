# Netlist of a stage, without fill, tap and bond pad cells

read_db $::env(ODB_FILE)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*} $::env(VERILOG_FILE)

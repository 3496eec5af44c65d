# Delays of the routed layout at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the cells' delays and checks with the wires' delays as interconnect
write_sdf -scene $::env(SDF_CORNER) -digits 4 -compute_unused_arcs $::env(SDF_FILE)

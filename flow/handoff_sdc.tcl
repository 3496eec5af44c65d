# Constraints of one mode, resolved on the final netlist

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_DIR)/plcrx_chip.v
link_design plcrx_chip

# Write the mode as the routed chip is timed, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_DIR)/plcrx_$::env(HANDOFF_MODE).sdc

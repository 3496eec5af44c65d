# Hand-off views of the routed chip

# Read one corner's views, so that each timing view holds that corner's delays alone
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing view of this corner
write_timing_model -library_name plcrx_chip_$corner $out/plcrx_chip_$corner.lib

# Write the abstract, netlist and parasitics once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $out/plcrx_chip.lef
  write_verilog $out/plcrx_chip.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $out/plcrx_chip.spef
}

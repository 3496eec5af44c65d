# Timing view, netlist, parasitics and constraints of one corner, read in the timer

set out [open $::env(READ_OUT).ports w]

# Read the timing view and list its pins
read_liberty $::env(READ_VIEW)
if {[llength [get_lib_cells -quiet */plcrx_chip]] != 1} {
  error "$::env(READ_VIEW) has no cell plcrx_chip"
}
foreach pin [get_lib_pins */plcrx_chip/*] {
  if {![$pin is_bus] && ![$pin is_bundle]} {
    puts $out "timing view\t[get_full_name $pin]\t[get_property $pin direction]"
  }
}

# Link the netlist to the kit's views of the corner and list its ports
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design plcrx_chip
foreach port [get_ports *] {
  puts $out "netlist\t[get_full_name $port]\t[get_property $port direction]"
}
close $out

# Annotate the parasitics and time the func mode
read_spef $::env(READ_SPEF)
report_parasitic_annotation -report_unannotated
read_sdc $::env(READ_SDC)
report_checks -path_delay min_max -format end -group_path_count 1
puts "worst setup slack [format %.3f [worst_slack -max]] ns"
puts "worst hold slack [format %.3f [worst_slack -min]] ns"
puts "READ DONE"

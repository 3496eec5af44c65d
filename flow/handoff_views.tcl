# Netlist, abstract and extraction of the routed chip

set out $::env(HANDOFF_DIR)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Leave the fill cells and every cell without a timing view out of the netlist. The antenna
# diodes stay, because the parasitics name their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER" || [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist leaves out [llength $physical] physical-only cells"
write_verilog -remove_cells $physical $out/plcrx_chip.v

write_abstract_lef $out/plcrx_chip.lef

# Take those cells' pins off the signal nets, which leaves the bond pads out of the
# parasitics as they are out of the netlist. The layout is not written back.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
}

# The platform's RC settings give the vias a tenth of the kit's resistance. Set every cut
# layer back to the technology LEF's value before extraction, as sign-off extracts it.
set tech [ord::get_db_tech]
set lef [open $::env(HANDOFF_TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    puts "cut layer $layer: $ohms ohm"
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set cut 0
  }
}
close $lef

# Extract at nominal RC; each corner's session scales it
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_WORK)/nominal.spef

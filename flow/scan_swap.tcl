# Scan flops

source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [pad_net scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "The scan_en pad drives no net."
}

# Replace each flop by its scan twin, on the same nets and under the same name
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "Scan: [llength $flops] flops replaced by scan flops"

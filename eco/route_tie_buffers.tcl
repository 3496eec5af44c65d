# Repair buffers off tie nets

# Source inside the tie groups' incremental routing window of flow/route_eco.tcl, before
# tie_groups.tcl. It moves the loads of a repair buffer behind a tie cell back onto the tie
# net and removes the buffer, so that the reset network's noise check finds the tie cell, and
# no other cell moves. Taking the buffer off before detailed placement moved the clock tree
# past its skew and slew limits.
set tie_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match sg13g2_tie* $driver]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr tie_buffers
}
puts "Ties: $tie_buffers repair buffers taken off tie nets"

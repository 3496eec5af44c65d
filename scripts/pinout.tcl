# Pads of the routed chip

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]

# Return the die edge nearest to an instance
proc edge_of {inst} {
  set box [$inst getBBox]
  set gaps [dict create \
    west [expr {[$box xMin] - [$::die xMin]}] \
    east [expr {[$::die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$::die yMin]}] \
    north [expr {[$::die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Return the net on a pin of an instance, or nothing
proc net_on {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  [$iterm getNet] getName
}

set out [open $::env(PADS_FILE) w]
puts $out [join {instance cell class edge bond_edge x_um y_um net use port io_supply core_supply} \t]

# List each bond pad with the pad cell that it serves
set count 0
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getType] ne "COVER"} {
    continue
  }
  if {![regsub {^IO_BOND_} [$bond getName] "" cell_name]} {
    error "bond pad [$bond getName] does not name its pad cell"
  }
  set cell [$block findInst $cell_name]
  if {$cell eq "NULL"} {
    error "bond pad [$bond getName] has no pad cell $cell_name"
  }
  set cell_name [string map {\\ ""} $cell_name]
  set net [net_on $bond pad]
  set use ""
  set port ""
  if {$net ne ""} {
    set use [string tolower [[$block findNet $net] getSigType]]
    if {[$block findBTerm $net] ne "NULL"} {
      set port [string tolower [[$block findBTerm $net] getIoType]]
    }
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set master [$cell getMaster]
  puts $out [join [list $cell_name [$master getName] [$master getType] [edge_of $cell] [edge_of $bond] \
    [format %.1f $x] [format %.1f $y] $net $use $port \
    "[net_on $cell iovdd]/[net_on $cell iovss]" "[net_on $cell vdd]/[net_on $cell vss]"] \t]
  incr count
}
close $out
puts "$count bond pads written to $::env(PADS_FILE)"

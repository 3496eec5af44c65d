# Spare cells

source $::env(FLOW_DIR)/queries.tcl

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_count 0

# A group: the cells that a late logic fix needs, each input tied low by one of three tie cells
set ::spare_kinds {
  inv_2 sg13g2_inv_2 0
  inv_4 sg13g2_inv_4 0
  nand2 sg13g2_nand2_2 0
  nor2 sg13g2_nor2_2 0
  buf sg13g2_buf_4 0
  andor sg13g2_a21o_2 1
  mux2 sg13g2_mux2_2 1
  flop sg13g2_sdfrbpq_1 2
}
set ::spare_ties 3

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 70 "No cell $name in the libraries."
  }
  return $master
}

proc spare_cell {master name x y} {
  set inst [odb::dbInst_create $::spare_block [spare_master $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Place one group of spares from x y eastwards, with its tie cells on the left
proc spare_group {x y} {
  set group $::spare_count
  incr ::spare_count
  set step [expr {6 * $::spare_dbu}]
  set cells {}
  set lows {}
  for {set tie 0} {$tie < $::spare_ties} {incr tie} {
    set inst [spare_cell sg13g2_tielo spare_${group}_tie$tie [expr {$x + $tie * $step}] $y]
    set net [odb::dbNet_create $::spare_block spare_${group}_low$tie]
    [$inst findITerm L_LO] connect $net
    lappend cells $inst
    lappend lows $net
  }
  set x [expr {$x + $::spare_ties * $step}]
  foreach {kind master tie} $::spare_kinds {
    set inst [spare_cell $master spare_${group}_$kind $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $lows $tie]
      }
    }
    lappend cells $inst
    set x [expr {$x + $step}]
  }

  # Keep the group from repair and from clean-up of unread logic
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $lows {
    $net setDoNotTouch 1
  }
}

# Whether a point lies in a macro, a placement blockage or a keep-out, with a margin
proc spare_blocked {x y boxes} {
  set margin [expr {20 * $::spare_dbu}]
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Middle of the cells whose names match a pattern
proc unit_center {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::spare_block getInsts] {
    if {[string match $pattern [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 71 "No cells match $pattern."
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Regular grid over the core, leaving out macros and blockages
set boxes {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$::spare_block getBlockages] {
  lappend boxes [$blockage getBBox]
}
set core [$::spare_block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $::spare_dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows [expr {[$core dy] / $pitch}]
set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
set grid_points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {![spare_blocked $x $y $boxes]} {
      spare_group $x $y
      lappend grid_points [list $x $y]
    }
  }
}
puts "Spare: [llength $grid_points] groups on a grid of $columns by $rows at $::env(SPARE_PITCH_UM) um"

# One more group beside each unit that a late fix is most likely to touch
foreach {unit pattern} {
  detector u_core.u_det_*
  combiner u_core.u_comb.*
  front_end u_core.u_fe_*
  spi u_core.u_spi_*
} {
  lassign [unit_center $pattern] x y
  spare_group $x $y
  puts [format "Spare: group %d beside the %s at %.1f %.1f um" [expr {$::spare_count - 1}] [string map {_ " "} $unit] \
          [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}]]
}

# Every lane channel must hold spares
set lanes [lane_macros]
for {set index 0} {$index + 1 < [llength $lanes]} {incr index 2} {
  set lower [[lindex $lanes $index 1] getBBox]
  set bottom [$lower yMax]
  set top [[[lindex $lanes [expr {$index + 1}] 1] getBBox] yMin]
  set inside 0
  foreach point $grid_points {
    lassign $point x y
    if {$y > $bottom && $y < $top && $x > [$lower xMin] && $x < [$lower xMax]} {
      incr inside
    }
  }
  if {!$inside} {
    utl::error FLW 72 "The lane channel above lane $index holds no spare group."
  }
  puts "Spare: $inside groups in the lane channel above lane $index"
}

global_connect
set cells [expr {$::spare_count * [llength $::spare_kinds] / 3}]
puts "Spare: $::spare_count groups, $cells spare cells and [expr {$::spare_count * $::spare_ties}] tie cells"

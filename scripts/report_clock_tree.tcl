# Clock tree report: levels, wires, regions and the extreme branches of the clk tree

# Group a clock pin by the unit that owns it
proc tree_region {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {gen_lane\[(\d+)\]} $name -> lane]} {
    return "lane$lane"
  }
  foreach {pattern region} {
    *u_det_sync* detector *u_det_energy* detector *u_comb* combiner
    *u_adc_if* front_end *u_fe_* front_end *u_rst_sync_adc* front_end
    *u_regs* control *u_spi_* control *u_mbist* control *u_corr_seq* control
  } {
    if {[string match $pattern $name]} {
      return $region
    }
  }
  return other
}

# Span of a net's pins in um
proc tree_net_span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {![llength $xs]} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc tree_value {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc tree_arrival {iterm} {
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$pin eq ""} {
    return ""
  }
  # Take the edge that follows the clock's rising one, after an inverting stage too
  set arrivals {}
  foreach edge {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $edge]
    if {$arrival ne "INF" && $arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc report_clock_tree {root_iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue [list [list [$root_iterm getNet] 0 {}]]
  set sinks {}
  set level_cells [dict create]
  set level_wire [dict create]
  set level_longest [dict create]

  # Walk the tree through buffers, inverters, clock muxes and gates
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth path
    set span [tree_net_span $net]
    dict set level_wire $depth [expr {[tree_value $level_wire $depth 0.0] + $span}]
    dict set level_longest $depth [expr {max([tree_value $level_longest $depth 0.0], $span)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs $other
        }
      }
      if {[regexp {^sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate)} $master] && [llength $outputs]} {
        dict incr level_cells [expr {$depth + 1}]
        foreach output $outputs {
          lappend queue [list [$output getNet] [expr {$depth + 1}] [concat $path [list $output]]]
        }
      } else {
        lappend sinks [list $iterm $depth $path]
      }
    }
  }

  # Levels, cells and wire
  puts "Clock tree: [llength $sinks] sinks below [[$root_iterm getInst] getName]"
  dict for {depth wire} [lsort -stride 2 -integer -index 0 $level_wire] {
    set count 0
    foreach sink $sinks {
      if {[lindex $sink 1] == $depth} {
        incr count
      }
    }
    puts [format "  level %2d  %5d cells  %5d sinks  wire %8.0f um  longest net %6.0f um" $depth \
            [tree_value $level_cells $depth 0] $count $wire [dict get $level_longest $depth]]
  }

  # Sinks by region
  set timed {}
  set regions [dict create]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set arrival [tree_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    lappend timed [list $arrival {*}$sink]
    dict lappend regions [tree_region [[$iterm getInst] getName]] $arrival
  }
  dict for {region arrivals} [lsort -stride 2 -index 0 $regions] {
    puts [format "  region %-10s %5d pins  arrival %.3f to %.3f ns, mean %.3f" $region [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  if {![llength $timed]} {
    error "no timed sink below the clock root"
  }

  # Earliest and latest branch, stage by stage
  set timed [lsort -real -index 0 $timed]
  foreach {label entry} [list earliest [lindex $timed 0] latest [lindex $timed end]] {
    lassign $entry arrival iterm depth path
    puts [format "  %s sink %s/%s at level %d, %.3f ns" $label [[$iterm getInst] getName] [[$iterm getMTerm] getName] $depth $arrival]
    foreach output $path {
      set inst [$output getInst]
      set box [$inst getBBox]
      puts [format "    %-36s %-15s %7.1f %7.1f  fanout %2d  net %6.0f um  %s ns" [$inst getName] [[$inst getMaster] getName] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[llength [[$output getNet] getITerms]] - 1}] [tree_net_span [$output getNet]] [tree_arrival $output]]
    }
  }
}

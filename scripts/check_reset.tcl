# Reset network trace and arrival

source [file join [file dirname [info script]] read_layout.tcl]

# Longest count of cells from a net to a reset pin, or -1 where the net reaches none. Paths
# run through combinational arcs and through the clear-to-output arcs of registers, whatever
# case analysis holds. The deepest branch of each net is kept in ::next_step. A branch that
# comes back to a net on its own path is cut there and counted in ::loops.
proc trace_net {net} {
  set name [get_full_name $net]
  if {[info exists ::below($name)]} {
    return $::below($name)
  }
  if {[info exists ::visiting($name)]} {
    incr ::loops
    return -1
  }
  set ::visiting($name) 1
  set best -1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {[info exists ::is_reset($pin_name)]} {
      set ::reached($pin_name) 1
      if {$best < 0} {
        set best 0
        set ::next_step($name) [list $pin_name ""]
      }
    }
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ni {combinational {Reg Set/Clr}}} {
        continue
      }
      set output [$edge to_pin]
      set next [get_nets -quiet -of_objects $output]
      if {$next eq "" || $next eq "NULL"} {
        continue
      }
      set below [trace_net $next]
      if {$below >= 0} {
        lappend ::reset_inputs([get_full_name $output]) $pin
        if {$below + 1 > $best} {
          set best [expr {$below + 1}]
          set ::next_step($name) [list [get_full_name $output] [get_full_name $next]]
        }
      }
    }
  }
  unset ::visiting($name)
  set ::below($name) $best
  return $best
}

# Fastest edge of a pin at this corner
proc fastest_slew {pin} {
  return [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
}

# Slowest edge of a pin at this corner
proc slowest_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Mark the nets that a case value on a port holds at 0 or 1, following combinational arcs
# for as long as the simulated value stays constant
proc hold_net {net port} {
  set name [get_full_name $net]
  if {[info exists ::held($name)] && $port in $::held($name)} {
    return
  }
  lappend ::held($name) $port
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] ne "combinational"} {
        continue
      }
      set output [$edge to_pin]
      if {[sta::pin_sim_logic_value $output] ni {0 1}} {
        continue
      }
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        hold_net $next $port
      }
    }
  }
}

if {[catch {
  set mode [need MODE]
  set corner [need CORNER]
  set port_name [need RESET_PORT]
  set data_file [need RESET_DATA]
  puts "Reset network from $port_name in $mode at $corner"
  read_layout $mode $corner
  set lines [list "mode\t$mode" "corner\t$corner"]
  foreach library [get_libs *] {
    lappend lines "liberty\t[get_property $library filename]"
  }

  # Find the reset pins from the registers' clear and preset functions in Liberty
  set resets [all_registers -async_pins]
  if {![llength $resets]} {
    error "no register or latch has an asynchronous clear or preset pin"
  }
  foreach pin $resets {
    set ::is_reset([get_full_name $pin]) 1
  }

  # Trace from the port through its pad, which the depth leaves out
  set ::loops 0
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    error "port $port_name is missing"
  }
  set port_net [get_nets -quiet $port_name]
  if {$port_net eq ""} {
    error "port $port_name has no net"
  }
  set depth [expr {[trace_net $port_net] - 1}]
  if {$depth < 0} {
    error "$port_name reaches no reset pin through its pad"
  }
  set cells {}
  set net [get_full_name $port_net]
  while {[lindex $::next_step($net) 1] ne ""} {
    lassign $::next_step($net) output net
    lappend cells [get_full_name [get_cells -of_objects [get_pins $output]]]
  }
  set endpoint [lindex $::next_step($net) 0]
  lappend lines "depth\t$depth" "deepest\t[join [lrange $cells 1 end] { }]\t$endpoint"
  lappend lines "reset_pins\t[llength $resets]\t[array size ::reached]\t$::loops"
  puts [format "  depth %d cells after the pad, to %s; %d of %d reset pins reached, %d loops cut" \
          $depth $endpoint [array size ::reached] [llength $resets] $::loops]

  # Describe each reset net after the pad: driver, reset inputs of the driver, loads
  set reset_nets 0
  foreach name [array names ::below] {
    if {$::below($name) < 0 || $name eq [get_full_name $port_net]} {
      continue
    }
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "reset net $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set input_slew 0.0
    foreach pin $::reset_inputs([get_full_name $driver]) {
      set input_slew [expr {max($input_slew, [slowest_slew $pin])}]
    }
    lappend lines [join [list net $name [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
                           [get_property $driver lib_pin_name] [format %.5f $input_slew]] \t]
    foreach pin [get_pins -of_objects $net -filter "direction != output"] {
      set library_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      set library_pin [get_lib_pins -quiet [get_full_name $library_cell]/[get_property $pin lib_pin_name]]
      if {$library_pin eq ""} {
        error "no Liberty pin for load [get_full_name $pin] of reset net $name"
      }
      set capacitance [get_property $library_pin capacitance]
      lappend lines [join [list load $name [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
                             [get_property $pin lib_pin_name] $capacitance] \t]
    }
    incr reset_nets
  }
  puts "  $reset_nets reset nets after the pad"

  # Time every reset pin from the port, with or without a check at the pin
  set latest -1.0
  set latest_pin ""
  set timed 0
  foreach end [find_timing_paths -from $port -to $resets -path_delay max -unconstrained \
                 -group_path_count [llength $resets] -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set arrival [get_property [$end path] arrival]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    incr timed
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name [get_property $end endpoint]]
    }
  }
  if {$timed} {
    lappend lines [format "arrival\t%s\t%.4f\t%d" $latest_pin $latest $timed]
    puts [format "  latest arrival %.3f ns at %s, %d reset pins timed" $latest $latest_pin $timed]
  } else {
    lappend lines "arrival\t-\t-\t0"
    puts "  no reset pin is timed from $port_name"
  }

  # Note the fastest edge and the simulated value of every driven net, for its neighbours.
  # The timer gives slews to nets that case analysis or a tie cell holds constant, so the
  # value and not the slew tells whether a net switches.
  foreach driver [get_pins -hierarchical * -filter "direction == output || direction == tristate"] {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set name [get_full_name $net]
    set slew [fastest_slew $driver]
    set value [sta::pin_sim_logic_value $driver]
    if {[info exists edges($name)]} {
      lassign $edges($name) known_slew known_value cell_name cell
      set slew [expr {min($slew, $known_slew)}]
      set value [expr {$value eq $known_value ? $value : "X"}]
    } else {
      set instance [get_cells -of_objects $driver]
      set cell_name [get_full_name $instance]
      set cell [get_property $instance ref_name]
    }
    set edges($name) [list $slew $value $cell_name $cell]
  }
  set case_ports {}
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
      continue
    }
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    set edges([get_full_name $net]) [list [fastest_slew $port] $value [get_full_name $port] port]
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend case_ports $port
    }
  }
  foreach name [array names edges] {
    lassign $edges($name) slew value cell_name cell
    lappend lines [format "slew\t%s\t%.5f\t%s\t%s\t%s" $name $slew $value $cell_name $cell]
  }
  puts "  [array size edges] driven nets"

  # Follow each case value from its port
  foreach port $case_ports {
    hold_net [get_nets [get_full_name $port]] [get_full_name $port]
  }
  foreach name [array names ::held] {
    lappend lines "held\t$name\t[join $::held($name) { }]"
  }
  puts "  [array size ::held] nets held by case analysis on [llength $case_ports] ports"

  set file [open $data_file.new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $data_file.new $data_file
} message]} {
  puts "ERROR: $message"
  exit 2
}
exit 0

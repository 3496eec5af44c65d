# Clock skew, insertion delay and utilization

source [file join [file dirname [info script]] read_layout.tcl]

if {[catch {
  set mode [need MODE]
  set corner [need CORNER]
  read_layout $mode $corner
  set lines {}

  # Latency of each clock at its registers' clock pins
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      # Skip registers behind a clock mux that another clock reaches in this mode, since the
      # arrival is then that clock's
      set reaching {}
      foreach other [get_property $pin clocks] {
        lappend reaching [get_name $other]
      }
      if {$reaching ne [list $name]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend latencies $arrival
      }
    }
    if {![llength $latencies]} {
      error "clock $name reaches no register in mode $mode"
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "%-6s %-16s %-8s %6d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
                     $mode $corner $name [llength $latencies] $least $most $mean [expr {$most - $least}]]
  }

  # Utilization of the core by cells and macros
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![$master isFiller] && ![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set share [expr {100.0 * ($cells + $macros) / (double([$core dx]) * [$core dy])}]
  lappend lines [format "%-6s %-16s utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $mode $corner $share \
                   [expr {$cells / pow([$block getDbUnitsPerMicron], 2)}] [expr {$macros / pow([$block getDbUnitsPerMicron], 2)}]]

  foreach line $lines {
    puts $line
  }
  if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) a]
    puts $file [join $lines \n]
    close $file
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}
exit 0

# Clock skew, insertion delay and utilization

source [file join [file dirname [info script]] read_layout.tcl]

if {[catch {
  set mode [need MODE]
  set corner [need CORNER]
  read_layout $mode $corner
  set lines {}

  # Latency of each clock at its register and macro clock pins, held to the limits at slow
  set skew_limit [need CLOCK_SKEW_LIMIT]
  set insertion_limit [need CLOCK_INSERTION_LIMIT]
  set misses {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *_CLK"]
    set macros 0
    foreach pin [concat [all_registers -clock $clock -clock_pins -edge_triggered] $macro_pins] {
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
        if {[lsearch -exact $macro_pins $pin] >= 0} {
          incr macros
        }
      }
    }
    if {![llength $latencies]} {
      error "clock $name reaches no register in mode $mode"
    }
    set least [tcl::mathfunc::min {*}$latencies]
    set most [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    if {[string match slow_* $corner]} {
      if {$most - $least > $skew_limit} {
        lappend misses [format "%s %s %s: skew %.3f ns over the limit of %.3f ns" $mode $corner $name [expr {$most - $least}] $skew_limit]
      }
      if {$most > $insertion_limit} {
        lappend misses [format "%s %s %s: insertion %.3f ns over the limit of %.3f ns" $mode $corner $name $most $insertion_limit]
      }
    }
    lappend lines [format "%-6s %-16s %-8s %6d registers and %d macro pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
                     $mode $corner $name [expr {[llength $latencies] - $macros}] $macros $least $most $mean [expr {$most - $least}]]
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
  foreach miss $misses {
    puts "FAIL $miss"
  }
  if {[llength $misses]} {
    exit 1
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}
exit 0

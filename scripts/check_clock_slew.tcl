# Clock slew at every pin of the tree

source [file join [file dirname [info script]] read_layout.tcl]

# Note the clock path limit as the constraints set it
set clock_limit ""
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
  }
  set_max_transition_as_read {*}$args
}

if {[catch {
  set mode [need MODE]
  set corner [need CORNER]
  puts "Clock slew in $mode at $corner"
  read_layout $mode $corner
  if {$clock_limit eq ""} {
    error "constraints/plcrx_$mode.sdc sets no set_max_transition -clock_path"
  }

  # Measure every clock pin on the chip's side of the pads
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach inst [get_cells *] {
    set pad [regexp {^(sg13g2_IOPad|bondpad)} [get_property $inst ref_name]]
    foreach pin [get_pins -of_objects $inst] {
      if {($pad && [get_property $pin lib_pin_name] eq "pad") || ![sta::is_clock $pin]} {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
      }
    }
  }
  if {$count == 0} {
    error "no clock pin found in mode $mode"
  }
  set line [format "%-6s %-16s %6d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
              $mode $corner $count $worst $worst_pin $clock_limit [llength $over]]
  puts $line
  foreach entry [lrange $over 0 9] {
    puts "  over: $entry"
  }
  if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) a]
    puts $file $line
    close $file
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}
exit [expr {[llength $over] ? 1 : 0}]

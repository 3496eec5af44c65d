# Scan enable timing at its pins

source [file join [file dirname [info script]] read_layout.tcl]

# Name the kind of pin that a scan_en path ends on
proc pin_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match sg13g2_slgcp_* $cell]} {
    return "clock gate $name"
  }
  if {[string match sg13g2_sdf* $cell]} {
    return "scan flop $name"
  }
  return "other $cell/$name"
}

# Add a path's endpoint, arrival and slack to the pin kind's figures
proc add_path {kind_figures path delay} {
  upvar $kind_figures figures
  set pin [get_property $path endpoint]
  set kind [pin_kind $pin]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set key "$kind $delay"
  if {![info exists figures($key)]} {
    set figures($key) [list 0 $arrival $arrival $slack [get_full_name $pin] {}]
  }
  lassign $figures($key) count least most worst worst_pin pins
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
  dict set pins [get_full_name $pin] 1
  set figures($key) [list [expr {$count + 1}] [expr {min($least, $arrival)}] [expr {max($most, $arrival)}] $worst $worst_pin $pins]
}

if {[catch {
  set mode [need MODE]
  set corner [need CORNER]
  set limit [need SCAN_ENABLE_SLACK_LIMIT]
  puts "Scan enable timing in $mode at $corner"
  read_layout $mode $corner
  set port [get_ports scan_en]

  # Find every timing check that scan_en reaches, latest and earliest path to each
  set figures() {}
  unset figures()
  foreach delay {max min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      error "no $delay path starts at scan_en in mode $mode"
    }
    puts "[llength $paths] $delay paths from scan_en"
    foreach path $paths {
      add_path figures $path $delay
    }
  }

  # Report each pin kind, setup from the latest paths and hold from the earliest
  set lines {}
  set misses {}
  foreach key [lsort [array names figures]] {
    lassign $figures($key) count least most worst worst_pin pins
    set delay [lindex $key end]
    set kind [lrange $key 0 end-1]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    lappend lines [format "%-7s %-16s %-26s %5d pins  %-5s arrival %6.3f to %6.3f ns  worst slack %7.3f ns at %s" \
                     $mode $corner $kind [dict size $pins] $check $least $most $worst $worst_pin]
    if {$worst < $limit} {
      lappend misses [format "%s %s %s: %s slack %.3f ns under %.3f ns at %s" $mode $corner $kind $check $worst $limit $worst_pin]
    }
  }
  foreach line [concat $lines $misses] {
    puts $line
  }
  if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) a]
    puts $file [join [concat $lines $misses] \n]
    close $file
  }
} message]} {
  puts "ERROR: $message"
  exit 2
}
exit [expr {[llength $misses] ? 1 : 0}]

# Clock gate clones and the clock tree

# The tree builder hangs a clock gate where it hangs a register cluster and builds a tree of
# its own behind it, so a bank spread over a lane ended 0.3 to 0.5 ns after the free
# registers (layout r15's first try: 0.488 ns of skew at slow). Each gate is therefore split
# into clones of at most GATE_CLUSTER_SIZE registers, placed at the middle of their
# registers, so that the tree behind each clone is short and alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_size $::env(GATE_CLUSTER_SIZE)

# Return the location of a pin's instance in microns
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Macro outlines in microns
set ::cluster_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::cluster_macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# Whether a macro lies between two located pins, across the line from one to the other
proc macro_between {a b} {
  lassign $a - xa ya
  lassign $b - xb yb
  foreach box $::cluster_macros {
    lassign $box x0 y0 x1 y1
    set under_x [expr {($xa > $x0 && $xa < $x1) || ($xb > $x0 && $xb < $x1)}]
    set under_y [expr {($ya > $y0 && $ya < $y1) || ($yb > $y0 && $yb < $y1)}]
    if {($under_x && min($ya, $yb) < $y0 && max($ya, $yb) > $y1) ||
        ($under_y && min($xa, $xb) < $x0 && max($xa, $xb) > $x1)} {
      return 1
    }
  }
  return 0
}

# Split pins into groups of at most size pins: columns by x, then runs by y in each column.
# A run ends where a macro lies between two pins: in layout r32 a clone's registers lay in
# two lane channels, and the tree behind it ran round two lane macros, 0.271 ns of slew at
# slow.
proc cluster_pins {pins size} {
  set count [llength $pins]
  set groups [expr {int(ceil(double($count) / $size))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double($count) / $columns / $size)) * $size}]
  set located {}
  foreach pin $pins {
    lappend located [list $pin {*}[pin_location $pin]]
  }
  set clusters {}
  set sorted [lsort -real -index 1 $located]
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -real -index 2 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
    set runs {}
    set run {}
    foreach entry $column {
      if {[llength $run] && [macro_between [lindex $run end] $entry]} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
    }
    lappend runs $run
    # A run shorter than a leaf cluster joins the run before it (or after it, if first), so
    # that a macro does not cut a few registers off into a clone of their own: layout p19
    # had clones of one register with a single buffer behind them.
    set joined {}
    foreach run $runs {
      if {[llength $joined] && ([llength $run] < $::env(CTS_CLUSTER_SIZE) || [llength [lindex $joined end]] < $::env(CTS_CLUSTER_SIZE))} {
        lset joined end [concat [lindex $joined end] $run]
      } else {
        lappend joined $run
      }
    }
    foreach run $joined {
      for {set first 0} {$first < [llength $run]} {incr first $size} {
        lappend clusters [lrange $run $first [expr {$first + $size - 1}]]
      }
    }
  }
  return $clusters
}

# Place an instance at the middle of a cluster of located pins
proc place_at_middle {inst cluster} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach entry $cluster {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Split every gate whose registers need more than one cluster
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set clusters [cluster_pins $loads $cluster_size]
  if {[llength $clusters] <= 1} {
    continue
  }
  place_at_middle $gate [lindex $clusters 0]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach entry $cluster {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone $cluster
    incr clones
  }
  puts [format "Clock gate %s: %d loads in %d clusters" [$gate getName] [llength $loads] [llength $clusters]]
}
puts "Clock gates: [llength $gates] gates, $clones clones added"

# Join the clones to the supplies and make their places legal
global_connect
detailed_placement
check_placement -verbose

# Build the tree behind each gate and test clock mux first, then the trees from the clock
# pads, which balance the registers against the gates with the delay behind each gate known.
# Built in one step, the gated registers ended 0.46 ns after the free ones at placement.
set inner_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp_* $master]} {
    lappend inner_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match u_core.u_clk_mux_*.u_mux [$inst getName]]} {
    lappend inner_nets [[[$inst findITerm X] getNet] getName]
  }
}
set pad_nets {}
foreach pad {u_pad_clk u_pad_adc_clk u_pad_spi_sck} {
  lappend pad_nets [[[[$block findInst $pad.u_cell] findITerm p2c] getNet] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets [get_nets $inner_nets]
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS) -clk_nets [get_nets $pad_nets]
puts "Clock tree: [llength $inner_nets] nets behind gates and muxes, then [llength $pad_nets] pad nets"

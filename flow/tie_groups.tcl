# Tie cells at macro pins, grouped
#
# The layout tool's repairs give every constant macro pin a tie cell of its own: 1,047 of
# them on layout r15, 7,600 um2, most at the lane macros' bit masks, the BIST bit masks and
# the unused data bits, whose pins stand 1 to 11.4 um apart along the macro's pin edge. Run
# on the routed layout (flow/route_eco.tcl), this script gives each run of pins of one macro
# and one polarity along that edge one tie cell, at most TIE_GROUP_PINS pins within
# TIE_GROUP_SPAN_UM of the run's first pin. The group's tie cell takes the place of the first
# pin's, the other tie cells and their nets go, and the group's net is kept from later
# repairs, which would give each pin its own tie again. Tie nets with any load that is not a
# macro pin are left as they are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($::env(TIE_GROUP_SPAN_UM) * $dbu)}]
set most $::env(TIE_GROUP_PINS)

# Collect the macro pins of tie nets that reach macro pins alone, by macro and polarity
set runs [dict create]
set old_ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getBTerms]] != 0} {
    continue
  }
  set pins {}
  set macro_pins_only 1
  foreach load [$net getITerms] {
    if {$load eq $output} {
      continue
    }
    lappend pins $load
    if {![[[$load getInst] getMaster] isBlock]} {
      set macro_pins_only 0
    }
  }
  if {[llength $pins] == 0 || !$macro_pins_only} {
    continue
  }
  foreach pin $pins {
    set macro [$pin getInst]
    if {![$macro isPlaced]} {
      utl::error FLW 50 "Macro [plain_name $macro] is not placed before its tie cells are grouped."
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      utl::error FLW 51 "Pin [plain_name $macro]/[[$pin getMTerm] getName] has no shape."
    }
    dict lappend runs [list $macro $master] [list $x $y $pin $inst]
  }
  lappend old_ties $inst $net
}

# Walk each macro's pins of one polarity along its pin edge, and give each run a tie cell
# where the tie cell of its first pin stood
set pins 0
set ties 0
set widest 0
dict for {key entries} $runs {
  lassign $key macro master
  set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
  set groups {}
  set group {}
  foreach entry $entries {
    if {[llength $group] > 0} {
      lassign [lindex $group 0] x0 y0
      lassign $entry x y
      if {[llength $group] >= $most || abs($x - $x0) + abs($y - $y0) > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  lappend groups $group
  foreach group $groups {
    set name "[$macro getName]_[$master getName]_$ties"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    lassign [lindex $group 0] x0 y0 - first
    $tie setOrient [$first getOrient]
    $tie setLocation {*}[$first getLocation]
    $tie setPlacementStatus PLACED
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach member $group {
      lassign $member x y pin
      set widest [expr {max($widest, abs($x - $x0) + abs($y - $y0))}]
      $pin disconnect
      $pin connect $net
    }
    $net setDoNotTouch 1
    incr pins [llength $group]
    incr ties
  }
}
foreach {inst net} $old_ties {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts [format "Ties: %d macro pins on %d tie cells, %d before; pins at most %.1f um from their group's first" \
        $pins $ties [expr {[llength $old_ties] / 2}] [expr {double($widest) / $dbu}]]

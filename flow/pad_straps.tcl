# Core supply pads to the grid

# The router's own pad connection leaves the core supply pads open, because their pins
# lie inside the cell under its own top metal. Each pad is joined here from its pin on
# the core side: a TopMetal1 pin at the cell's edge (VSS pads) or a TopMetal2 pin deeper
# in the cell (VDD pads). On the north and south, where the ring is TopMetal2, the net's
# TopMetal1 straps run on from the ring to the pin, through a TopMetal2 plate that stops
# 5 um short of the ring (TM2.bR) where the pin is TopMetal2. On the east and west a
# TopMetal2 plate crosses the TopMetal1 ring from the pin to the net's own track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set ::core $core
set wide_space [expr {round(5.0 * $dbu)}]
set edge_reach [expr {round(3.0 * $dbu)}]
set inset [expr {round(2.0 * $dbu)}]
set ::cut_pitch [expr {round(2.0 * $dbu)}]
set ::cut_margin [expr {round(0.95 * $dbu)}]
set ::cut_clearance [expr {round(1.6 * $dbu)}]

# Return the boxes of a pin on a layer, in the block's coordinates
proc pin_boxes {inst pin layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] eq $layer} {
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# Return the supply boxes of a net on a layer and of a shape type
proc net_boxes {net layer type} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq $type} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Return the distance of a box from the core, as seen from a pad on one side
proc core_distance {box side} {
  set core $::core
  lassign $box x0 y0 x1 y1
  switch $side {
    south { return [expr {[$core yMin] - $y1}] }
    north { return [expr {$y0 - [$core yMax]}] }
    west { return [expr {[$core xMin] - $x1}] }
    east { return [expr {$x0 - [$core xMax]}] }
  }
}

# Return the pin box nearest the core on a layer, or nothing
proc inner_pin {inst pin layer side} {
  set best {}
  foreach box [pin_boxes $inst $pin $layer] {
    if {$best eq {} || [core_distance $box $side] < [core_distance $best $side]} {
      set best $box
    }
  }
  return $best
}

# Split a plate into parallel pieces at most 25 um wide, 5 um apart, so that no TopMetal2
# shape needs the kit's slits (Slt.c.TM2, 30 um). Pieces run along the given axis.
proc slit_free_pieces {plate axis} {
  lassign $plate x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {round(30.0 * $dbu)}]
  if {min($x1 - $x0, $y1 - $y0) <= $limit} {
    return [list $plate]
  }

  # Share the width evenly, on a 10 nm grid, so that no piece is a sliver
  set gap [expr {round(5.0 * $dbu)}]
  set width [expr {$axis eq "y" ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {int(ceil(double($width + $gap) / (round(25.0 * $dbu) + $gap)))}]
  set piece [expr {(($width - ($count - 1) * $gap) / $count) / 10 * 10}]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * ($piece + $gap)}]
    set end [expr {$index == $count - 1 ? $width : $start + $piece}]
    if {$axis eq "y"} {
      lappend pieces [list [expr {$x0 + $start}] $y0 [expr {$x0 + $end}] $y1]
    } else {
      lappend pieces [list $x0 [expr {$y0 + $start}] $x1 [expr {$y0 + $end}]]
    }
  }
  return $pieces
}

# Fill the overlap of two boxes with TopVia2 cuts, clear of the vias already there
proc add_cuts {swire via a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  set taken {}
  foreach other [[$swire getNet] getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set count 0
  for {set x [expr {$x0 + $::cut_margin}]} {$x <= $x1 - $::cut_margin} {incr x $::cut_pitch} {
    for {set y [expr {$y0 + $::cut_margin}]} {$y <= $y1 - $::cut_margin} {incr y $::cut_pitch} {
      set clear 1
      foreach box $taken {
        lassign $box tx0 ty0 tx1 ty1
        if {$x > $tx0 - $::cut_clearance && $x < $tx1 + $::cut_clearance
            && $y > $ty0 - $::cut_clearance && $y < $ty1 + $::cut_clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# Return the longest part of the span lo to hi that the blocking spans leave free
proc free_span {lo hi blockers} {
  set cuts [list $lo]
  set ends {}
  foreach blocker [lsort -integer -index 0 $blockers] {
    lassign $blocker b0 b1
    if {$b1 <= $lo || $b0 >= $hi} {
      continue
    }
    lappend ends $b0
    lappend cuts $b1
  }
  lappend ends $hi
  set best {}
  foreach start $cuts end $ends {
    if {$end > $start && ($best eq {} || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
  }
  return $best
}

set report [open $::env(REPORTS_DIR)/pad_straps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set pin vdd
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set pin vss
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  set swire [odb::dbSWire_create $net ROUTED]
  set pad [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[$pad yMax] <= [$core yMin]} {
    set side south
  } elseif {[$pad yMin] >= [$core yMax]} {
    set side north
  } elseif {[$pad xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set pad_edge [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]

  # Take the TopMetal1 pin at the cell's inner edge, else the inner TopMetal2 pin
  set tm1_pin [inner_pin $inst $pin $tm1 $side]
  if {$tm1_pin ne {} && [core_distance $tm1_pin $side] - [core_distance $pad_edge $side] > $edge_reach} {
    set tm1_pin {}
  }
  set tm2_pin [inner_pin $inst $pin $tm2 $side]
  if {$tm1_pin eq {} && $tm2_pin eq {}} {
    utl::error FLW 51 "Supply pad $name has no pin on the top metals."
  }

  # The plate: on the TopMetal2 pin, or over the TopMetal1 pin on the east and west
  set links 0
  set cuts 0
  set plate {}
  if {$tm1_pin eq {}} {
    lassign $tm2_pin px0 py0 px1 py1
  } else {
    lassign $tm1_pin px0 py0 px1 py1
  }
  if {$side in {south north}} {
    if {$tm1_pin eq {}} {
      if {$side eq "south"} {
        set plate [list [expr {$px0 + $inset}] $py0 [expr {$px1 - $inset}] [expr {[$core yMin] - $wide_space}]]
      } else {
        set plate [list [expr {$px0 + $inset}] [expr {[$core yMax] + $wide_space}] [expr {$px1 - $inset}] $py1]
      }
    }
  } else {
    foreach box [net_boxes $net $tm1 RING] {
      lassign $box rx0 ry0 rx1 ry1
      if {($side eq "west" && $rx1 < [$core xMin]) || ($side eq "east" && $rx0 > [$core xMax])} {
        set track $box
      }
    }
    if {$side eq "west"} {
      set plate [list $px0 [expr {$py0 + $inset}] [lindex $track 2] [expr {$py1 - $inset}]]
    } else {
      set plate [list [lindex $track 0] [expr {$py0 + $inset}] $px1 [expr {$py1 - $inset}]]
    }

    # keep the plate 5 um from the TopMetal2 along its length (TM2.bR): the other net's
    # straps, and the net's own link from the ring to the pad, which would otherwise bridge
    # the gaps between the plate's pieces into one shape that needs slits (Slt.c.TM2)
    set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
    set blockers {}
    foreach box [concat [net_boxes $other $tm2 STRIPE] [net_boxes $net $tm2 STRIPE]] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > [lindex $plate 0] && $bx0 < [lindex $plate 2]} {
        lappend blockers [list [expr {$by0 - $wide_space}] [expr {$by1 + $wide_space}]]
      }
    }
    set span [free_span [lindex $plate 1] [lindex $plate 3] $blockers]
    if {$span eq {}} {
      utl::error FLW 52 "Supply pad $name has no room for its plate."
    }
    lset plate 1 [lindex $span 0]
    lset plate 3 [lindex $span 1]
  }
  if {$plate ne {}} {
    if {$side in {south north}} {
      # keep the plate clear of the ring on the same layer
      set rings [net_boxes [$block findNet VDD] $tm2 RING]
      lappend rings {*}[net_boxes [$block findNet VSS] $tm2 RING]
      foreach box $rings {
        if {$side eq "south"} {
          set edge [expr {min([lindex $plate 3], [lindex $box 1] - $wide_space)}]
          if {[lindex $box 3] < [$core yMin]} {
            lset plate 3 $edge
          }
        } elseif {[lindex $box 1] > [$core yMax]} {
          lset plate 1 [expr {max([lindex $plate 1], [lindex $box 3] + $wide_space)}]
        }
      }
    }
    set pieces [slit_free_pieces $plate [expr {$side in {south north} ? "y" : "x"}]]
    foreach piece $pieces {
      odb::dbSBox_create $swire $tm2 {*}$piece STRIPE
    }
  }

  if {$side in {south north}} {
    # run the net's TopMetal1 straps on from the ring to the pin or plate
    set target [expr {$plate eq {} ? [list $px0 $py0 $px1 $py1] : $plate}]
    foreach box [net_boxes $net $tm1 STRIPE] {
      lassign $box sx0 sy0 sx1 sy1
      if {$sx0 < [lindex $target 0] || $sx1 > [lindex $target 2]} {
        continue
      }
      if {$side eq "south" && $sy0 < [$core yMin]} {
        set link [list $sx0 [expr {$plate eq {} ? $py0 : [$pad yMax]}] $sx1 $sy0]
      } elseif {$side eq "north" && $sy1 > [$core yMax]} {
        set link [list $sx0 $sy1 $sx1 [expr {$plate eq {} ? $py1 : [$pad yMin]}]]
      } else {
        continue
      }
      odb::dbSBox_create $swire $tm1 {*}$link STRIPE
      if {$plate ne {}} {
        foreach piece $pieces {
          incr cuts [add_cuts $swire $via $link $piece]
        }
      }
      incr links
    }
  } else {
    # drop the plate onto the net's track, and onto a TopMetal1 pin
    foreach piece $pieces {
      incr cuts [add_cuts $swire $via $track $piece]
      if {$tm1_pin ne {}} {
        incr cuts [add_cuts $swire $via $tm1_pin $piece]
      }
    }
    incr links
  }

  set line [format "%-32s %-4s %-5s %-9s %d links, %4d cuts" $name $pin $side \
              [expr {$tm1_pin eq {} ? "TopMetal2" : "TopMetal1"}] $links $cuts]
  puts $report $line
  puts "Pad straps: $line"
  if {$links == 0 || ($plate ne {} && $cuts == 0)} {
    utl::error FLW 50 "Supply pad $name is not joined to the grid."
  }
}
close $report

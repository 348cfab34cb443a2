# Chains of BUFx24 placed by script, evenly and at most a step apart, along a path of straight
# legs, each point moved off the hard objects, for the clock nets that the tree builder does not
# build. At SS a BUFx12f every 50 um took about 55 ps a stage and a BUFx24 every 80 um about 70 ps
# (run 19).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::branch_cell BUFx24_ASAP7_75t_SL
set ::branch_step 80.0

set ::hard_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::hard_boxes [list [expr {[$box xMin] / double($dbu) - 2.0}] [expr {[$box yMin] / double($dbu) - 2.0}] \
      [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMax] / double($dbu) + 2.0}]]
  }
}
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {[$core yMin] / double($dbu) + 1.0}] \
  [expr {[$core xMax] / double($dbu) - 1.0}] [expr {[$core yMax] / double($dbu) - 1.0}]]

# a point moved to the nearest edge of any hard object that holds it
proc clear_point {x y} {
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::hard_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set sides [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
          [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $sides] 0] x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  lassign $::core_box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

proc pin_point {name} {
  set box [[[ord::get_db_block] findITerm $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_point {name} {
  set block [ord::get_db_block]
  set net [[$block findITerm $name] getNet]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# the input pin of the cell that now drives a load
proc driver_input {name} {
  foreach iterm [[[[ord::get_db_block] findITerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/A
    }
  }
  utl::error FLW 23 "no driver for $name"
}

# A path is "horizontal" or "vertical" for an L with that leg first, or "via Y" for a Z that
# turns at height Y.
proc branch {loads path prefix {step ""}} {
  if {$step eq ""} {
    set step $::branch_step
  }
  set load [lindex $loads 0]
  lassign [driver_point $load] from_x from_y
  lassign [pin_point $load] to_x to_y
  switch -- [lindex $path 0] {
    vertical {
      set points [list [list $from_x $from_y] [list $from_x $to_y] [list $to_x $to_y]]
    }
    horizontal {
      set points [list [list $from_x $from_y] [list $to_x $from_y] [list $to_x $to_y]]
    }
    via {
      set via [lindex $path 1]
      set points [list [list $from_x $from_y] [list $from_x $via] [list $to_x $via] [list $to_x $to_y]]
    }
  }
  set legs {}
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr {$length + $leg}]
  }
  # the fewest buffers that keep every stage within the step, spaced evenly
  set count [expr {max(0, int(ceil($length / $step)) - 1)}]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $length / ($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if {$distance <= $size || $leg eq [lindex $legs end]} {
        set fraction [expr {$size > 0 ? min(1.0, $distance / $size) : 1.0}]
        lappend places [clear_point [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        break
      }
      set distance [expr {$distance - $size}]
    }
  }
  set current $loads
  set index $count
  foreach place [lreverse $places] {
    insert_buffer -buffer_cell $::branch_cell -load_pins $current -location $place \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    set current [list [driver_input [lindex $current 0]]]
    incr index -1
  }
  utl::report [format "Branch to %s: %.0f um, %d buffers" $load $length $count]
}

# clock buffers beside their sinks
# The legalizer moves a tree buffer that lands in a full channel to the nearest free site, which
# can be across a bank: run 19 had leaf buffers 20 to 33 um from their sinks' centre on the far
# side of a VLAN or stream-filter bank, and their flops were clocked up to 100 ps late. Each
# tree buffer with three loads or more that sits over `limit` um from its loads' centre is put on
# the nearest row site to that centre, clear of the hard objects, the fixed cells and the
# buffers already moved, held there while the legalizer makes room, and released. Leaves go
# first, so that the levels above follow their new places.
proc relocate_clock_cells {pattern limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  # fixed cells by the row they start in
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set level 99
    regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level
    lappend candidates [list $inst $level]
  }
  set moved {}
  set longest 0.0
  foreach pair [lsort -integer -decreasing -index 1 $candidates] {
    set inst [lindex $pair 0]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count < 3} {
      continue
    }
    set centre_x [expr {$sum_x / $count / $dbu}]
    set centre_y [expr {$sum_y / $count / $dbu}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre_x) + \
      abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $centre_y)}]
    if {$distance <= $limit} {
      continue
    }
    lassign [clear_point $centre_x $centre_y] want_x want_y
    set want_x [expr {round($want_x * $dbu - $width / 2.0)}]
    set want_y [expr {round($want_y * $dbu)}]
    set best ""
    set best_cost 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1 orient site
      if {abs(($y0 + $y1) / 2.0 - $want_y) > 6 * $height} {
        continue
      }
      foreach step {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16 -24 24} {
        set x [expr {$x0 + round(double($want_x - $x0) / $site) * $site + $step * $site}]
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set clash 0
        set others {}
        if {[dict exists $taken $y0]} {
          set others [dict get $taken $y0]
        }
        foreach other $others {
          lassign $other ox0 ox1
          if {$x < $ox1 && $x + $width > $ox0} {
            set clash 1
            break
          }
        }
        if {$clash} {
          continue
        }
        set cost [expr {abs($x - $want_x) + abs(($y0 + $y1) / 2.0 - $want_y)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y0 $orient [expr {$x + $width}] $y1]
          set best_cost $cost
        }
        break
      }
    }
    if {$best eq ""} {
      utl::warn FLW 24 "no free site near the sinks of [$inst getName]"
      continue
    }
    lassign $best x y orient x1 y1
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x $x1]
    lappend moved $inst
    set longest [expr {max($longest, $distance)}]
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  utl::report [format "Moved %d clock buffers matching %s beside their sinks, the furthest from %.1f um away" \
    [llength $moved] $pattern $longest]
  return [llength $moved]
}

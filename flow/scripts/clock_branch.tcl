# Chains of BUFx24 placed by script every 80 um along a path of straight legs, each point moved
# off the hard objects, for the clock nets that the tree builder does not build. At SS a BUFx12f
# every 50 um took about 55 ps a stage and a BUFx24 every 80 um about 70 ps (run 19).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::branch_cell BUFx24_ASAP7_75t_R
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
  set count [expr {max(0, int(ceil($length / $step)) - 1)}]
  set places {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $step}]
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

# standalone run, from SCAN_DB to SCAN_DB_OUT
set db [ord::get_db]
if {[$db getChip] == "NULL"} {
  read_db $::env(SCAN_DB)
}
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# the net of an input port, or the one behind its port buffer
proc input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Clock roots are traced through clock gates, buffers and inverters to a port or to the mux
# that drives the tree.
proc clock_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {$inverted ^ [regexp {INV} $master]}]
    } else {
      break
    }
  }
  return [expr {$inverted ? "[$net getName]_inverted" : [$net getName]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are taken in vertical columns, up one and down the next. An even number of columns starts
# and ends the chain on the south side, where the scan pins are.
proc serpentine {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]

  # column width of the shortest strip tour through evenly spread points
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $points])}]
  set columns [expr {max(2, int(round($width / $pitch)))}]
  set columns [expr {$columns + $columns % 2}]

  set members [lrepeat $columns {}]
  foreach point $points {
    set column [expr {min($columns - 1, $columns * ([lindex $point 0] - $left) / $width)}]
    lset members $column end+1 $point
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lindex $members $column]]
  }
  return $order
}

# scan enable
set scan_enable [input_net $block scan_en]

# scan flops by clock root
# Flops built by hand in the synchronizer, reset and clock mux wrappers stay out of the chains.
# A synchronizer stage that was swapped to a scan flop gets its D net on SI as well, so that it
# samples the same signal in every mode and its first stage still feeds the second alone.
set wrapper_flop {\.u_(first|second|output|stage_hi|stage_lo|enable_hi|enable_lo)$}
set domains {}
set left_out 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] == "NULL"} {
    $enable connect $scan_enable
  }
  if {[regexp $wrapper_flop [string map {\\ {}} [$inst getName]]]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm D] getNet]
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed, and the chains follow placement"
  }
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [concat [center $inst] [list $inst]]
}

# scan ports
set free_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# partition chains
# Partition P passes its chains through the top ports from P times its own chain count on. The
# RTL connects them, and any pin found elsewhere is moved to its port.
set partition_chains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm scan_in\[0\]] == "NULL"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> partition
  set count [llength [lsearch -all -regexp [lmap mterm [$master getMTerms] {$mterm getName}] {^scan_in\[}]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$partition * $count + $chain}]
    set port_net [input_net $block scan_in\[$index\]]
    set pin [$inst findITerm scan_in\[$chain\]]
    if {[$pin getNet] != $port_net} {
      $pin disconnect
      $pin connect $port_net
    }

    # Placement may have put a string of buffers on the way to the port. The pin is compared
    # with the net at its head, or moving it would leave the rest of the string undriven.
    set port_net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver [driver_of $port_net]
    while {$driver != "NULL" && [is_buffer [$driver getInst]]} {
      set port_net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $port_net]
    }
    set pin [$inst findITerm scan_out\[$chain\]]
    if {[$pin getNet] != $port_net} {
      if {$driver != "NULL"} {
        $driver disconnect
      }
      $pin disconnect
      $pin connect $port_net
    }
    dict set partition_chains $index "[$inst getName]/scan_in\[$chain\]"
    set free_ports [lsearch -all -inline -not -exact $free_ports $index]
  }
}

# chains per clock root
# Every root but the largest gets one chain on the lowest free index, so the partition's receive
# chain is scan_in[0]. The largest root shares the rest, balanced to within one flop.
set roots [lmap pair [lsort -integer -index 0 [lmap {root points} $domains {list [llength $points] $root}]] {
  lindex $pair 1
}]
if {[llength $free_ports] < [llength $roots]} {
  error "[llength $roots] clock roots for [llength $free_ports] free scan ports"
}
set chains {}
foreach root $roots {
  set points [lsort -integer -index 0 [dict get $domains $root]]
  set count [expr {$root eq [lindex $roots end] ? [llength $free_ports] - [dict size $chains] : 1}]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {[llength $points] / $count + ($part < [llength $points] % $count)}]
    set index [lindex $free_ports [dict size $chains]]
    dict set chains $index [list $root [serpentine [lrange $points $start [expr {$start + $size - 1}]]]]
    incr start $size
  }
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {index chain} $chains {
  lassign $chain root points

  # once pins are placed, the end nearer scan_in starts the chain
  set bpins [[$block findBTerm scan_in\[$index\]] getBPins]
  if {[llength $bpins] > 0 && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} {
    set box [[lindex $bpins 0] getBBox]
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set near_end [expr {abs($x1 - [$box xMin]) + abs($y1 - [$box yMin])}]
    if {$near_end < abs($x0 - [$box xMin]) + abs($y0 - [$box yMin])} {
      set points [lreverse $points]
    }
  }

  set previous [input_net $block scan_in\[$index\]]
  foreach point $points {
    set inst [lindex $point 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie leaves the port, and the last flop drives it through the
  # port buffer if the flow has added one, else through a buffer of its own.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [driver_of $port_net]
  if {$driver != "NULL" && [is_buffer [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set old_net [$sink getNet]
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    lassign [[lindex $points end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
    set old_net $port_net
  }
  $sink disconnect
  $sink connect $previous

  # a tie that drives other loads keeps them, on a net of its own if it was the port's
  set driver [driver_of $old_net]
  if {$driver != "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
    set loads {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      odb::dbInst_destroy [$driver getInst]
    } elseif {$old_net == $port_net} {
      set tie_net [odb::dbNet_create $block "scan_tie_$index"]
      $driver disconnect
      $driver connect $tie_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
  } elseif {$driver != "NULL" && $old_net == $port_net} {
    error "scan_out\[$index\] is driven by [[$driver getInst] getName]"
  }
  if {$old_net == $port_net} {
    [$buffer findITerm Y] connect $port_net
  } elseif {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
global_connect

# chain report
if {[info exists ::env(SCAN_REPORT)]} {
  set report_file $::env(SCAN_REPORT)
} else {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
}
set rows {}
set total 0
dict for {index chain} $chains {
  lassign $chain root points
  set length 0
  for {set position 1} {$position < [llength $points]} {incr position} {
    lassign [lindex $points $position-1] x0 y0
    lassign [lindex $points $position] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set length [expr {double($length) / [$block getDbUnitsPerMicron]}]
  set inverting [expr {[llength $points] % 2 ? "yes" : "no"}]
  lappend rows [list $index [format "%-6d %-16s %7d %10s %10.1f  -" $index $root [llength $points] \
    $inverting $length]]
  incr total [llength $points]
}
dict for {index through} $partition_chains {
  lappend rows [list $index [format "%-6d %-16s %7s %10s %10s  %s" $index partition - - - $through]]
}
set stream [open $report_file w]
puts $stream [format "%-6s %-16s %7s %10s %10s  %s" chain clock flops inverting wire_um through]
foreach row [lsort -integer -index 0 $rows] {
  puts $stream [lindex $row 1]
}
puts $stream "\n$total flops in [dict size $chains] chains, $left_out scan flops left out"

# flop order, scan_in first
puts $stream "\nchain position flop"
dict for {index chain} $chains {
  set position 0
  foreach point [lindex $chain 1] {
    puts $stream "$index [incr position] [[lindex $point 2] getName]"
  }
}
close $stream
utl::report "Stitched $total scan flops into [dict size $chains] chains, $left_out left out"

if {[info exists ::env(SCAN_DB_OUT)]} {
  write_db $::env(SCAN_DB_OUT)
}

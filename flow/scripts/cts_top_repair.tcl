# port delays from the built tree
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/scripts/top_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies of the new tree cells, then the mux cells held again
global_connect
foreach name $::clock_cells_held {
  [$block findInst $name] setDoNotTouch 1
}

# late arrival of a clock at a pin at the slow corner, in ps
proc clock_arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {[dict get $found $clock slow] * 1e12}]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock buffers below a net, with that net's own driver
proc tree_drivers {net} {
  set drivers {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend waiting [$output getNet]
      }
    }
  }
  return [lsort -unique $drivers]
}

# SRAM clock pins onto the register tree
# Each pin joins the clock net, within 40 um of it, whose driver's arrival is nearest 60 ps ahead
# of the mean top flop. An earlier SRAM clock relieves the hold margin that its inputs need.
set flop_mean [expr {[mean_clock_arrival core_hi_clk slow]}]
set target [expr {$flop_mean - 60.0}]
utl::report [format "Mean top flop arrival %.1f ps, SRAM clock target %.1f ps" $flop_mean $target]
foreach pair $::sram_clock_pins {
  lassign $pair pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 20 "clock net $net_name of [[$pin getInst] getName] is gone"
  }
  lassign [pin_location $pin] x y
  set best ""
  set best_cost 0
  foreach driver [tree_drivers $net] {
    lassign [pin_location $driver] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$distance > 40.0} {
      continue
    }
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set arrival [clock_arrival_at $name core_hi_clk]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival + 0.5 * $distance - $target)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $driver
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::warn FLW 21 "no clock buffer within 40 um of [[$pin getInst] getName], joined to $net_name"
    $pin connect $net
  } else {
    $pin connect [$best getNet]
  }
}
estimate_parasitics -placement
foreach pair $::sram_clock_pins {
  set pin [lindex $pair 0]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  utl::report "$name [clock_arrival_at $name core_hi_clk] ps"
}

proc core_shortfall {partition target} {
  return [expr {$target - [clock_arrival_at $partition/core_clk core_hi_clk]}]
}

proc scan_shortfall {partition} {
  return [expr {[clock_arrival_at $partition/core_clk scan_clk] - [clock_arrival_at $partition/rx_clk scan_clk]}]
}

# Buffers go in ahead of a load pin until the shortfall is under 15 ps. The delay of one
# buffer is measured once, and later rounds insert as many as the shortfall takes. Plain
# buffers are used, not delay cells, so that the padding scales from SS to FF like the tree.
proc pad_clock {load prefix shortfall} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_location [$block findITerm $load]] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set steps {}
  set count 0
  set short [{*}$shortfall]
  while {$short >= 15.0 && $count < 60} {
    set cell BUFx2_ASAP7_75t_R
    set cells 1
    if {[dict exists $steps $cell]} {
      set cells [expr {max(1, int(($short - 5.0) / [dict get $steps $cell]))}]
    }
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
      incr count
    }
    estimate_parasitics -placement
    set before $short
    set short [{*}$shortfall]
    if {![dict exists $steps $cell] && $before - $short > 1.0} {
      dict set steps $cell [expr {$before - $short}]
    }
  }
  return [list $count $short]
}

# partition clock pins
# The tree builder puts the partitions on its macro tree without their inner latency. Delay
# cells ahead of each core_clk pin bring the partition's flops, at the latency that its slow
# view gives, to within 15 ps of the mean top flop.
proc partition_latency {} {
  set stream [open [lindex $::env(PARTITION_SLOW_LIBS) 0]]
  set text [read $stream]
  close $stream
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [expr {$start + 1500}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 22 "no clock tree latency for core_clk in the partition's slow view"
  }
  return $value
}
set inner [partition_latency]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifp_port"} {
    lappend partitions [$inst getName]
  }
}
foreach partition [lsort $partitions] {
  lassign [pad_clock $partition/core_clk ${partition}_clock_delay \
    [list core_shortfall $partition [expr {$flop_mean - $inner}]]] count short
  utl::report [format "%s core_clk %.1f ps short of %.1f ps, inner latency %.1f ps, %d delay cells" \
    $partition $short [expr {$flop_mean - $inner}] $inner $count]
}

# scan clock at the rx pins
# In shift, scan_clk reaches each partition's core_clk pin through the core mux and tree but
# its rx_clk pin through a short net. Delay cells ahead of each rx test mux's scan input bring
# the rx_clk pin to within 30 ps of core_clk, measured with test_mode forced for the purpose.
set_case_analysis 1 [get_ports test_mode]
foreach partition [lsort $partitions] {
  set rx_pin [[$block findInst $partition] findITerm rx_clk]
  set mux ""
  foreach iterm [[$rx_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  $mux setDoNotTouch 0
  lassign [pad_clock [$mux getName]/A1 ${partition}_scan_delay [list scan_shortfall $partition]] count short
  $mux setDoNotTouch 1
  utl::report [format "%s scan_clk at rx_clk %.1f ps ahead of core_clk, %d delay cells" $partition $short $count]
}
set_case_analysis 0 [get_ports test_mode]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

# long wires
# Global routing made the longest data nets about 1.45 times their placed length, going round
# the central column, and their delay grows with the square of that. Nets over 100 um get
# repeaters before timing repair, since the placement estimate shows them no slew or timing miss.
# Some repeaters land over the central column, further from a row than the legalizer's default
# reach.
repair_design -max_wire_length 100 -verbose
detailed_placement -max_displacement {200 200}
estimate_parasitics -placement

# timing repair
repair_timing_helper -setup

# The delay cells are freed for hold repair alone, because the scan links from one flop to the
# next and the SRAM inputs would otherwise take about one plain buffer each.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

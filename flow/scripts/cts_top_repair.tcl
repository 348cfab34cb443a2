# port delays from the built tree
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/scripts/top_constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_ROOT)/scripts/clock_branch.tcl

# tree buffers back beside their sinks, before any arrival is measured
relocate_clock_cells clkbuf_* 10.0
estimate_parasitics -placement

# partition branch
# The mux output drives a root BUFx24 for each partition beside it, and each of those a chain to
# its partition's core_clk pin, a BUFx24 every 100 um, about 170 um in all from the die centre.
# Each chain turns 26 um inside the band, clear of the banks that reach into it from the north
# and south. A root of its own keeps each partition's scan tap, and any padding, off the other
# partitions' nets.
set ::core_net [[$block findITerm u_core_clock_mux.u_test_mux/Y] getNet]
set master [[ord::get_db] findMaster $::branch_cell]
foreach iterm [$::core_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_location [[$iterm getInst] getLocation]
  }
}
set ::partition_roots {}
foreach partition $::partitions {
  set root [odb::dbInst_create $block $master ${partition}_branch_root]
  set net [odb::dbNet_create $block ${partition}_branch]
  [$root findITerm A] connect $::core_net
  [$root findITerm Y] connect $net
  $root setLocation {*}$root_location
  $root setPlacementStatus PLACED
  [[$block findInst $partition] findITerm core_clk] connect $net
  dict set ::partition_roots $partition ${partition}_branch_root
}
# The netlist was edited in the database, so the parasitics are estimated again before the
# resizer inserts buffers.
estimate_parasitics -placement
set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
foreach partition $::partitions {
  set pin_y [lindex [pin_point $partition/core_clk] 1]
  set via [expr {$pin_y > $middle ? $pin_y - 26.0 : $pin_y + 26.0}]
  branch $partition/core_clk [list via $via] ${partition}_core_branch 100.0
}

# scan clock taps
# In shift each rx test mux takes scan_clk straight from the input net of the last buffer of its
# partition's chain. The test mux then stands in for that buffer on the rx side, so both pins
# have one stage after the shared path. Taken after the last buffer, the rx side had the test
# mux as a stage more, and the BUFx2 that then padded every core_clk pin cost the core tree
# 75 ps in both rates (run 21).
foreach partition $::partitions {
  set tap [[[$block findITerm [driver_input $partition/core_clk]] getNet] getName]
  foreach iterm [[[[$block findInst $partition] findITerm rx_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [[$iterm getInst] getName]
      set scan_input [$block findITerm $mux/A1]
      $scan_input disconnect
      $scan_input connect [$block findNet $tap]
    }
  }
}

# supplies of the new tree cells, then the mux cells held again
global_connect
estimate_parasitics -placement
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

proc scan_shortfall {partition} {
  return [expr {[clock_arrival_at $partition/core_clk scan_clk] - [clock_arrival_at $partition/rx_clk scan_clk]}]
}

# Buffers go in ahead of a load pin until the shortfall is under 15 ps. The delay of one
# buffer is measured once, and later rounds insert as many as the shortfall takes. Plain
# buffers are used, not delay cells, so that the padding scales from SS to FF like the tree.
proc pad_clock {loads prefix shortfall {limit 15.0} {cell BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_location [$block findITerm [lindex $loads 0]]] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set steps {}
  set count 0
  set short [{*}$shortfall]
  while {$short >= $limit && $count < 60} {
    set cells 1
    if {[dict exists $steps $cell]} {
      set cells [expr {max(1, int(($short - 5.0) / [dict get $steps $cell]))}]
    }
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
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

# balance of the register tree and the partition branches
# Partition flops sit their inner latency, from the partition's slow view, behind the core_clk
# pin. Their own flops span about 33 ps.
proc partition_latency {{pin core_clk}} {
  set stream [open [lindex $::env(PARTITION_SLOW_LIBS) 0]]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start [expr {$start + 1500}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 22 "no clock tree latency for $pin in the partition's slow view"
  }
  return $value
}

proc shift_lead {partition} {
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics -placement
  set lead [expr {[clock_arrival_at $partition/rx_clk scan_clk] - [clock_arrival_at $partition/core_clk scan_clk]}]
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
  return $lead
}

# A core_clk pin is padded in shift only where its rx_clk pin still comes over 25 ps later, and
# with a BUFx12f, since any buffer there delays the whole core tree. A BUFx2 driving the pin took
# 75 ps (run 21).
foreach partition $::partitions {
  lassign [pad_clock $partition/core_clk ${partition}_shift_delay [list shift_lead $partition] 25.0 \
    BUFx12f_ASAP7_75t_SL] count short
  utl::report [format "%s rx_clk %.1f ps after core_clk in shift, %d delay cells" $partition $short $count]
}

# top flop arrivals at the slow corner, in ps, by register clock pin
proc top_flop_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_hi_clk] {
    dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

set arrivals [dict values [top_flop_arrivals]]
utl::report [format "Top flops: 1st percentile %.1f, 99th %.1f, latest %.1f ps" \
  [percentile $arrivals 0.01] [percentile $arrivals 0.99] [lindex [lsort -real $arrivals] end]]

# The estimate takes every clock wire at M5, while the router runs the tree's leaves on M2 and
# M3 and the partition chains on M4 to M7. On the release 1.0.1 layout (run 30, flat timing,
# SS) the latest top flop came 29 ps after the tree step's estimate and the partitions' latest
# flops 29, 24, 19 and 25 ps before theirs. The offsets of run 22's RVT trees (-38, 0, +6 and
# -47 ps) padded u_port3 for an early arrival that did not come, 44.6 ps late. The balance
# counts with these offsets. The partitions' latest flops are then brought to 8.5 ps ahead of
# the latest top flop, which puts their own 28.4 ps in the middle of the top's 45.5 ps. A
# partition is padded ahead of its root, which feeds its chain and its scan tap alike, so that
# the shift match holds, with SLVT BUFx12f cells of about 12.5 ps each, since one RVT BUFx2
# took 42 ps at the estimate and overshot by 22.7 ps.
set ::top_offset 29.0
set ::partition_offsets {u_port0 -29.0 u_port1 -24.0 u_port2 -19.0 u_port3 -25.0}
set ::partition_lead 8.5
set ::inner [partition_latency]

proc top_latest {} {
  return [expr {[lindex [lsort -real [dict values [top_flop_arrivals]]] end] + $::top_offset}]
}

proc partition_latest {partition} {
  set offset [dict get $::partition_offsets $partition]
  return [expr {[clock_arrival_at $partition/core_clk core_hi_clk] + $::inner + $offset}]
}

proc register_shortfall {partitions} {
  set latest 0.0
  foreach partition $partitions {
    set latest [expr {max($latest, [partition_latest $partition])}]
  }
  return [expr {$latest + $::partition_lead - [top_latest]}]
}

proc partition_shortfall {partition target} {
  return [expr {$target - [partition_latest $partition]}]
}

set register_root ""
foreach iterm [$::core_net getITerms] {
  if {[$iterm isInputSignal] && ![string match *_branch_root [[$iterm getInst] getName]]} {
    set register_root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
lassign [pad_clock [list $register_root] core_register_delay [list register_shortfall $::partitions]] count short
set target [expr {[top_latest] - $::partition_lead}]
utl::report [format "Register tree: latest top flop %.1f ps with the routing offset, %d delay cells" \
  [top_latest] $count]
foreach partition $::partitions {
  set loads [list [dict get $::partition_roots $partition]/A]
  lassign [pad_clock $loads ${partition}_clock_delay [list partition_shortfall $partition $target] 6.0 \
    BUFx12f_ASAP7_75t_SL] count short
  utl::report [format "%s flops %.1f ps short of %.1f ps, inner latency %.1f ps, %d delay cells" \
    $partition $short $target $::inner $count]
}

# register tree nets that can take a load
# Loads hang only on the tree builder's register tree, never on the partition branches or on a
# gated subtree, whose clock stops with its enable. The BUFx2 padding at the tree's root is left
# out too: in the first trial of the gated tree, gates hung on it slowed the whole tree.
proc register_tree_drivers {} {
  set drivers {}
  foreach driver [tree_drivers $::core_net] {
    if {[string match clkbuf_* [[$driver getInst] getName]]} {
      lappend drivers $driver
    }
  }
  return $drivers
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# {driver arrival x y} for every tree buffer that the register tree's nets drive, in ps and dbu.
# A gate joins a net where it passes nearest, so each buffer input stands for its net with its own
# arrival. The leaf nets, whose loads are flops, are too late for any gate.
# Measured from the nets' drivers alone, the gates of the eight gate engines found no net within
# 80 um early enough, and their flops came up to 94 ps after the mean top flop.
proc tree_table {} {
  set table {}
  foreach driver [register_tree_drivers] {
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set arrival [clock_arrival_at [iterm_name $iterm] core_hi_clk]
      if {$arrival ne ""} {
        lappend table [list $driver $arrival {*}[pin_location $iterm]]
      }
    }
  }
  return $table
}

# {driver arrival distance} by distance from a pin, nearest first
proc tree_candidates {pin table} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_location $pin] x y
  set found {}
  foreach row $table {
    lassign $row driver arrival dx dy
    lappend found [list $driver $arrival [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]]
  }
  return [lsort -real -index 2 $found]
}

# The candidate within 80 um whose arrival, plus 0.5 ps/um of wire to the pin, is nearest the
# target, or else the nearest one. A late arrival costs `late` times as much as an early one.
proc choose_driver {candidates target {late 1.0}} {
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate driver arrival distance
    if {$distance > 80.0} {
      break
    }
    set error [expr {$arrival + 0.5 * $distance - $target}]
    set cost [expr {$error > 0 ? $late * $error : -$error}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best [lindex $candidates 0]
  }
  return $best
}

proc hang_on {pin driver} {
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [$driver getNet]
}

# register clock pins below a gated net
proc gated_sinks {net} {
  set sinks {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      } else {
        lappend sinks [iterm_name $iterm]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin $clock]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The latency behind each gate, from its CLK pin, measured while it is still off the tree with
# a clock of its own on that pin at the tree's slew, so that the measurement loads no tree net.
proc probe_latencies {pins} {
  set index 0
  foreach pin $pins {
    create_clock -name gate_probe_$index -period 853.333 [get_pins $pin]
    set_clock_transition 40.0 [get_clocks gate_probe_$index]
    set_propagated_clock [get_clocks gate_probe_$index]
    incr index
  }
  set index 0
  set latencies {}
  foreach pin $pins {
    set inst [[[ord::get_db_block] findITerm $pin] getInst]
    if {[dict exists $::gate_sinks [$inst getName]]} {
      set latency [mean_arrival [dict get $::gate_sinks [$inst getName]] gate_probe_$index]
    } else {
      set latency [clock_arrival_at [$inst getName]/GCLK gate_probe_$index]
    }
    lappend latencies $latency
    incr index
  }
  delete_clock [get_clocks gate_probe_*]
  return $latencies
}

# Each gate goes to the candidate within 80 um whose arrival, plus 0.5 ps/um of wire and the
# gate's latency, is nearest its target, on a net that carries fewer than two gates. Hung all on
# the same few nets, the gates slowed those nets so much that the mean top flop moved from 505
# to 861 ps in the first trial of the gated tree.
proc hang_gates {gates latencies targets {late 1.0}} {
  set table [tree_table]
  set taken {}
  foreach gate $gates {
    set net [[[lindex $gate 0] findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr taken [$net getName]
    }
  }
  foreach gate $gates latency $latencies target $targets {
    set pin [[lindex $gate 0] findITerm CLK]
    if {$latency eq ""} {
      utl::warn FLW 35 "no clocked load below [[lindex $gate 0] getName]"
      continue
    }
    if {[$pin getNet] ne "NULL"} {
      dict incr taken [[$pin getNet] getName] -1
    }
    set candidates {}
    foreach candidate [tree_candidates $pin $table] {
      set name [[[lindex $candidate 0] getNet] getName]
      if {![dict exists $taken $name] || [dict get $taken $name] < 2} {
        lappend candidates $candidate
      }
    }
    set driver [lindex [choose_driver $candidates [expr {$target - $latency}] $late] 0]
    hang_on $pin $driver
    dict incr taken [[$driver getNet] getName]
  }
  estimate_parasitics -placement
}

# register clock gates onto the register tree
# Each gated net got a subtree of its own from the tree builder. The gate is hung on the tree
# net within 80 um whose arrival, plus the wire and the subtree's latency from the gate's CLK pin,
# puts its flops nearest the mean top flop.
set arrivals [dict values [top_flop_arrivals]]
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set ::gate_sinks {}
set pins {}
foreach gate $::register_gates {
  lassign $gate inst net_name gated_name
  dict set ::gate_sinks [$inst getName] [gated_sinks [$block findNet $gated_name]]
  lappend pins [$inst getName]/CLK
}
set targets [lrepeat [llength $::register_gates] $top_mean]
hang_gates $::register_gates [probe_latencies $pins] $targets
proc ungated_mean {} {
  set gated {}
  dict for {gate sinks} $::gate_sinks {
    foreach pin $sinks {
      dict set gated [get_full_name [get_pins $pin]] 1
    }
  }
  set sum 0.0
  set count 0
  dict for {pin arrival} [top_flop_arrivals] {
    if {![dict exists $gated $pin]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
proc hung_latencies {gates} {
  set latencies {}
  foreach gate $gates {
    set inst [lindex $gate 0]
    set flops [mean_arrival [dict get $::gate_sinks [$inst getName]] core_hi_clk]
    lappend latencies [expr {$flops eq "" ? "" : $flops - [clock_arrival_at [$inst getName]/CLK core_hi_clk]}]
  }
  return $latencies
}
# The gates move the tree's own arrivals, so the choice is made again three times, each against
# the ungated flops' mean as it then stands. A branch that comes early can be padded and one that
# comes late cannot, so a late choice costs three times an early one.
foreach round {1 2 3} {
  set targets [lrepeat [llength $::register_gates] [ungated_mean]]
  hang_gates $::register_gates [hung_latencies $::register_gates] $targets 3.0
}

# gated branch padding
# BUFx2 cells ahead of a gate's CLK pin bring its flops' mean to within 8 ps of the ungated mean.
# The first round adds one cell to every early gate and measures its step there, and the rounds
# after it add as many as the shortfall takes, with one estimate a round for all gates.
set pad_steps {}
set pad_counts {}
set gate_index {}
foreach gate $::register_gates {
  dict set gate_index [[lindex $gate 0] getName] [dict size $gate_index]
}
foreach round {1 2 3 4} {
  set target [ungated_mean]
  set shortfalls {}
  foreach gate $::register_gates {
    set inst [lindex $gate 0]
    set flops [mean_arrival [dict get $::gate_sinks [$inst getName]] core_hi_clk]
    dict set shortfalls [$inst getName] [expr {$flops eq "" ? 0.0 : $target - $flops}]
  }
  if {$round > 1} {
    dict for {name added} $last_added {
      set gained [expr {[dict get $last_short $name] - [dict get $shortfalls $name]}]
      if {$added > 0 && $gained > 1.0} {
        dict set pad_steps $name [expr {$gained / $added}]
      }
    }
  }
  set last_short $shortfalls
  set last_added {}
  set padded 0
  dict for {name short} $shortfalls {
    if {$short < 8.0} {
      continue
    }
    set cells 1
    if {[dict exists $pad_steps $name]} {
      set cells [expr {max(1, int(($short - 4.0) / [dict get $pad_steps $name]))}]
    }
    lassign [pin_location [[$block findInst $name] findITerm CLK]] x y
    set prefix gate_clock_delay_[dict get $gate_index $name]
    for {set index 0} {$index < $cells} {incr index} {
      dict incr pad_counts $name
      set count [dict get $pad_counts $name]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    }
    dict set last_added $name $cells
    incr padded
  }
  estimate_parasitics -placement
  utl::report [format "Gate padding round %d: %d gates padded against the ungated mean of %.1f ps" $round $padded $target]
  if {!$padded} {
    break
  }
}
set total 0
dict for {name count} $pad_counts {
  incr total $count
}
utl::report "[dict size $pad_counts] register clock gates padded with $total BUFx2 cells"
utl::report [format "Mean top flop arrival %.1f ps before the gated flops join the tree, %.1f ps after" \
  $top_mean [ungated_mean]]
foreach gate $::register_gates {
  set inst [lindex $gate 0]
  set sinks [dict get $::gate_sinks [$inst getName]]
  set gate_arrival [clock_arrival_at [$inst getName]/CLK core_hi_clk]
  set flops_arrival [mean_arrival $sinks core_hi_clk]
  if {$flops_arrival eq ""} {
    continue
  }
  utl::report [format "%s: %d flops at %.1f ps, subtree latency %.1f ps, fed from %s" [$inst getName] \
    [llength $sinks] $flops_arrival [expr {$flops_arrival - $gate_arrival}] \
    [[[$inst findITerm CLK] getNet] getName]]
}

# SRAM gates onto the register tree
# Each SRAM clock pin is driven by a BUFx12f of its own beside it, behind its gate. An SRAM clock
# pin loads its net with 25 fF: hung on the tree directly, two of them slowed one branch so much
# that its flops came up to 100 ps after the rest (run 21), and an ICGx1 alone would drive it at
# over 200 ps of slew. The gate is fed from the register tree net within 80 um whose arrival is
# nearest 90 ps plus the gate's own delay ahead of the mean top flop, so that the SRAM clock comes
# about 60 ps ahead of the top flops, as it did without the gate. An earlier SRAM clock relieves
# the hold margin that its inputs need. The gate's delay is measured off the tree first, and the
# choice is made again twice with the gate on the tree.
set index 0
set pins {}
foreach gate $::sram_gates {
  set pin [lindex $gate 2]
  lassign [pin_location $pin] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [iterm_name $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
  lappend pins [[lindex $gate 0] getName]/CLK
}
estimate_parasitics -placement
set flop_mean [mean_clock_arrival core_hi_clk slow]
utl::report [format "Mean top flop arrival %.1f ps, SRAM clock target %.1f ps" $flop_mean [expr {$flop_mean - 60.0}]]
set targets [lrepeat [llength $::sram_gates] [expr {$flop_mean - 90.0}]]
hang_gates $::sram_gates [probe_latencies $pins] $targets
foreach round {1 2} {
  set delays {}
  foreach gate $::sram_gates {
    set inst [lindex $gate 0]
    lappend delays [expr {[clock_arrival_at [$inst getName]/GCLK core_hi_clk] - [clock_arrival_at [$inst getName]/CLK core_hi_clk]}]
  }
  set targets [lrepeat [llength $::sram_gates] [expr {[mean_clock_arrival core_hi_clk slow] - 90.0}]]
  hang_gates $::sram_gates $delays $targets
}
foreach gate $::sram_gates {
  lassign $gate inst net_name pin
  set delay [expr {[clock_arrival_at [$inst getName]/GCLK core_hi_clk] - [clock_arrival_at [$inst getName]/CLK core_hi_clk]}]
  utl::report [format "%s %.1f ps, gate %.1f ps, fed from %s" [iterm_name $pin] \
    [clock_arrival_at [iterm_name $pin] core_hi_clk] $delay [[[$inst findITerm CLK] getNet] getName]]
}

# tod register leaves
# The tod registers, taken off the tree before it was built, get two leaves of their own, one at
# the centre of each half, fed from the tree net within 80 um whose arrival lies one leaf stage
# ahead of the mean top flop, so that they sit at the port budget's reference. The halves are
# split at the median along the line between the two registers furthest apart. The stage's delay
# is measured on a first choice and the net chosen again with it. Each leaf is a BUFx24 in LVT:
# on run 23's layout its RVT twin took 69.2 ps at SS and put tod_q[1] 42.68 ps after the mean
# register, past the port skew limit of 42.667 ps, and its SLVT twin left 1.6 ps of the tod hold
# where the LVT twin left 9 ps (run 24). A BUFx12f gave the 48 clock pins 61.5 ps of slew at TT
# (run 20), and so did one BUFx24 for all 48 after routing the gated top at 31aaf11, whose tod
# registers lie in an L of 25 by 33 um (run 32's placement); the limit is 60 ps.
proc split_in_two {names} {
  set points {}
  foreach name $names {
    lappend points [pin_point $name]
  }
  set far -1.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] xj yj
      set distance [expr {abs($xi - $xj) + abs($yi - $yj)}]
      if {$distance > $far} {
        set far $distance
        set ends [list $xi $yi $xj $yj]
      }
    }
  }
  lassign $ends x0 y0 x1 y1
  set projected {}
  foreach name $names point $points {
    lassign $point x y
    lappend projected [list $name [expr {($x - $x0) * ($x1 - $x0) + ($y - $y0) * ($y1 - $y0)}]]
  }
  set sorted {}
  foreach item [lsort -real -index 1 $projected] {
    lappend sorted [lindex $item 0]
  }
  set half [expr {$count / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc centre_of {names} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [pin_point $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}
lassign [centre_of $::tod_clock_pins] centre_x centre_y
set candidates {}
foreach driver [register_tree_drivers] {
  set inst [$driver getInst]
  lassign [pin_point [$inst getName]/Y] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 80.0} {
    continue
  }
  set arrival [clock_arrival_at [$inst getName]/Y core_hi_clk]
  if {$arrival ne ""} {
    lappend candidates [list $inst $arrival]
  }
}
if {![llength $candidates]} {
  utl::error FLW 26 "no tree net with a core_hi_clk arrival within 80 um of the tod registers"
}
set flop_mean [mean_clock_arrival core_hi_clk slow]
set tod_leaves {}
set side 0
foreach half [split_in_two $::tod_clock_pins] {
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] tod_clock_leaf_$side]
  set leaf_net [odb::dbNet_create $block tod_clock_$side]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  foreach name $half {
    [$block findITerm $name] connect $leaf_net
  }
  lassign [clear_point {*}[centre_of $half]] x y
  $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $leaf setPlacementStatus PLACED
  lappend tod_leaves $leaf
  incr side
}
set stage 40.0
foreach round {1 2} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst arrival
    set cost [expr {abs($arrival + $stage - $flop_mean)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best inst arrival
  foreach leaf $tod_leaves {
    set input [$leaf findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$inst findITerm Y] getNet]
  }
  estimate_parasitics -placement
  set tod_arrival [mean_arrival $::tod_clock_pins core_hi_clk]
  set stage [expr {$tod_arrival - $arrival}]
}
global_connect
estimate_parasitics -placement
foreach leaf $tod_leaves {
  set net [[$leaf findITerm Y] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_name $iterm]
    }
  }
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [clock_arrival_at $pin core_hi_clk]
  }
  utl::report [format "%s: %d tod register clock pins, at %.1f to %.1f ps" [$leaf getName] [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
utl::report [format "%d tod register clock pins on two leaves fed by %s, at a mean %.1f ps against the mean top flop's %.1f ps" \
  [llength $::tod_clock_pins] [$inst getName] $tod_arrival $flop_mean]

# test_mode tree
# Every mode holds test_mode by case analysis, so the resizer leaves its 450 um net to the muxes
# and partition pins unbuffered (440 to 830 ps of slew in run 17). A BUFx12f at the pin drives the
# reset bypass beside it and one chain of BUFx24, a stage every 80 um, to each corner's rx test
# mux and partition pin and to the core mux.
set test_net [$block findNet test_mode]
set loads {}
set held {}
foreach iterm [$test_net getITerms] {
  set inst [$iterm getInst]
  lappend loads [$inst getName]/[[$iterm getMTerm] getName]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
lassign [driver_point [lindex $loads 0]] port_x port_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads \
  -location [clear_point $port_x [expr {$port_y + 2.0}]] -buffer_name test_mode_root -net_name test_mode_root
set middle_x [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set middle_y [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
set groups {}
foreach load $loads {
  lassign [pin_point $load] x y
  if {hypot($x - $port_x, $y - $port_y) < 20.0} {
    continue
  } elseif {abs($x - $middle_x) < 40.0 && abs($y - $middle_y) < 40.0} {
    dict lappend groups centre $load
  } else {
    dict lappend groups [expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $middle_x ? "east" : "west"}] $load
  }
}
set ::branch_cell BUFx24_ASAP7_75t_R
dict for {name group} $groups {
  estimate_parasitics -placement
  branch $group [list vertical] test_mode_$name 80.0
}
set ::branch_cell BUFx24_ASAP7_75t_SL
foreach inst $held {
  $inst setDoNotTouch 1
}

# scan input buffers
# Both rates hold scan_in by case analysis, so the resizer leaves the BUFx2 that placement puts on
# each scan input, and six of them drove their long nets at up to 432 ps of slew at SS (run 20).
set stronger [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
    $inst swapMaster $stronger
    incr count
  }
}
utl::report "$count scan input buffers take a BUFx6f"
estimate_parasitics -placement

# scan clock at the rx pins
# Delay cells ahead of each rx test mux's scan input bring the partition's rx_clk pin to within
# 15 ps of its core_clk pin in shift, measured with test_mode forced for the purpose.
set_case_analysis 1 [get_ports test_mode]
foreach partition [lsort $::partitions] {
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
# Routed nets run longer than their placed length, and their delay grows with the square of
# that, so nets over 100 um get repeaters before timing repair, since the placement estimate
# shows them no slew or timing miss. Some repeaters land over macros, further from a row than
# the legalizer's default reach.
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

# arrivals by sink class at the slow corner, from the mux output or the MAC clock port
set stream [open $::env(REPORTS_DIR)/cts_sinks.txt w]
puts $stream [format "core mux output: %.1f ps" [clock_arrival_at u_core_clock_mux.u_test_mux/Y core_hi_clk]]
set gated {}
dict for {gate sinks} $::gate_sinks {
  foreach pin $sinks {
    dict set gated [get_full_name [get_pins $pin]] 1
  }
}
set arrivals {}
dict for {pin arrival} [top_flop_arrivals] {
  if {![dict exists $gated $pin]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
puts $stream [format "top flops: %d, min %.1f mean %.1f max %.1f ps" [llength $arrivals] [lindex $arrivals 0] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
dict for {gate sinks} $::gate_sinks {
  set arrivals [lsort -real [lsearch -all -inline -not -exact [lmap pin $sinks {clock_arrival_at $pin core_hi_clk}] {}]]
  puts $stream [format "gated flops %s: %d, min %.1f mean %.1f max %.1f ps" $gate [llength $arrivals] \
    [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
}
foreach gate $::sram_gates {
  set name [iterm_name [lindex $gate 2]]
  puts $stream [format "sram %s: %.1f ps" $name [clock_arrival_at $name core_hi_clk]]
}
set rx_inner [partition_latency rx_clk]
foreach partition [lsort $::partitions] {
  set pin [clock_arrival_at $partition/core_clk core_hi_clk]
  puts $stream [format "%s core_clk pin %.1f ps, flops about %.1f ps" $partition $pin [expr {$pin + $::inner}]]
  set index [string index $partition end]
  set pin [clock_arrival_at $partition/rx_clk rx_clk_$index]
  puts $stream [format "%s rx_clk pin %.1f ps, flops about %.1f ps" $partition $pin [expr {$pin + $rx_inner}]]
}
close $stream

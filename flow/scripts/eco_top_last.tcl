# The top's third ECO pass (eco3): the ECO session of eco_top.tcl, run unchanged, with three steps
# of its own. The first round places two kinds of cells that the routed layout of run 23 lacked,
# just before the session reads the constraints, and every round repairs with the placement
# estimate as the parasitics source of the nets that the resizer changes.

# parasitics source of the repair
# repair_timing of this OpenROAD release (26Q2) treats a design whose every net is routed as
# having detailed-routing parasitics, and then follows each net that it changes through the
# global router's incremental mode. On the second pass's routed layout the 10G and shift rounds
# changed nothing, so the 25G round met a fully routed design, and the global router's net map
# lacked nets that the resizer touched: the session stopped with SIGSEGV in
# GlobalRouter::addDirtyNet on a VT swap of a flop (its clock net clknet_leaf_150_core_clk) and,
# with flops held, in GlobalRouter::getPinGridPositions on a buffer move (run 24). The first and
# second passes always had nets of their own without wires by then and repaired with the
# placement source, which is what the ECO session intends: the nets that the resizer changes get
# placement estimates, the others keep the routed parasitics. This pass keeps that source.
rename repair_timing eco_repair_timing
proc placement_repair {args} {
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  catch {eco_repair_timing {*}$args} result options
  rename design_is_routed ""
  rename eco_design_is_routed design_is_routed
  return -options $options $result
}

# setup repair against the routed wires
# The resizer estimates every net that it changes anew from placement, a net whose load it only
# resized or swapped to another VT too. With a 25 ps margin the 25G round read +25.1 ps, and
# sign-off -18.2 ps on 11 endpoints (run 24): the worst ended at a NAND2 at the far end of a
# routed 57-load net, which sign-off timed at 135 to 140 ps from its driver's output to its own.
# After each setup repair the nets that kept their pins take the routed parasitics again and
# the nets that the repair made take their estimate, and the repair runs again, up to three
# times, until the worst slack so read reaches the margin.
proc repair_timing {args} {
  if {"-setup" ni $args} {
    return [placement_repair {*}$args]
  }
  set margin [lindex $args [expr {[lsearch -exact $args -setup_margin] + 1}]]
  for {set pass 1} {$pass <= 3} {incr pass} {
    placement_repair {*}$args
    set made {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && ![dict exists $::pins_before [$net getName]]} {
        lappend made [$net getName]
      }
    }
    annotate_wires [concat $::changed_nets $made]
    mode_summary "routed wires again, pass $pass,"
    if {[sta::worst_slack_cmd max] * 1e12 >= $margin} {
      break
    }
  }
}

# The clock cells, partitions and some of their nets are held from the resizer; a step that
# inserts a cell lets go of the loads' cells and the net for the insertion and holds them again.
proc insert_held {net loads args} {
  set block [ord::get_db_block]
  set held {}
  foreach load $loads {
    set inst [$block findInst [file dirname $load]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -load_pins $loads {*}$args
  $net setDoNotTouch $net_held
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# the mux's PLL branches
# The tree step's branch from each PLL port buffer to the glitch-free mux has one BUFx24 in its
# 165 um and leaves the last 85 um to the mux's stage and enable flops and its gate, which
# sign-off found at 61.1 ps of clock slew at TT against the 60 ps limit (run 23). The last net of
# each branch gets a second BUFx24 halfway to its loads, which moves all of them, the gate that
# leads to the core tree too, so that both PLL clocks keep one path each and stay matched.
proc mux_branch_buffers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach rate {hi lo} {
    set net [[$block findITerm u_core_clock_mux.u_stage_$rate/CLK] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend loads $load
        lassign [pin_point $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [driver_point [lindex $loads 0]] driver_x driver_y
    set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    insert_held $net $loads -buffer_cell $::branch_cell \
      -location [clear_point [expr {($driver_x + $centre_x) / 2.0}] [expr {($driver_y + $centre_y) / 2.0}]] \
      -buffer_name core_${rate}_clk_mux_leaf -net_name core_${rate}_clk_mux_leaf
    # insert_buffer makes the names unique with a number of its own
    lappend nets [$net getName] [[[$block findITerm [lindex $loads 0]] getNet] getName]
    utl::report [format "core_%s_clk: the mux's %d loads, %.0f um from their driver, get a buffer halfway" \
      $rate [llength $loads] $length]
  }
  return $nets
}

# receive resets into the partitions
# The partition's constraints take no hold check from rx_rst_n, which the tester holds inactive
# through shift, so its timing view has none, while the top's shift constraints time hold from
# rx_rst_n_0 to rx_rst_n_3 like every other input. Flat timing of run 23 found that hold at FF
# 35.3 ps short into u_port3's receive FIFO control flops and 27.0 ps short into u_port0's, past
# the partition pin where the top's repair cannot see it. Each rx_rst_n_P gets an HB4xp67 and an
# HB3xp67 just ahead of its partition pin: by the library's tables at their smallest load about
# 60 ps at FF and 120 ps at SS, against a bound of 853 ps on the reset in both rates and a 10 ns
# shift cycle.
proc reset_delay_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach partition $::partitions {
    set index [string index $partition end]
    set pin $partition/rx_rst_n
    set net [[$block findITerm $pin] getNet]
    lassign [pin_point $pin] x y
    set place [clear_point $x $y]
    insert_held $net [list $pin] -buffer_cell HB3xp67_ASAP7_75t_R -location $place \
      -buffer_name rx_rst_n_${index}_hold_1 -net_name rx_rst_n_${index}_hold_1
    set last [[$block findITerm $pin] getNet]
    set second [driver_input $pin]
    insert_held $net [list $second] -buffer_cell HB4xp67_ASAP7_75t_R -location $place \
      -buffer_name rx_rst_n_${index}_hold_0 -net_name rx_rst_n_${index}_hold_0
    lappend nets [$net getName] [[[$block findITerm $second] getNet] getName] [$last getName]
  }
  utl::report "[llength $::partitions] receive resets get two hold cells ahead of their partition pins"
  return $nets
}

# wires kept across VT swaps
# The route session takes up again every net of a cell that the round changed. A VT swap keeps
# the cell's footprint and pins (the kit's R, L and SL cells draw the same size and pin shapes),
# yet it cost a net its wires: the third pass's VT swap of one NAND2 on a routed 57-load net had
# that net routed anew, and the far NAND2 reached sign-off 23 ps later than the repair had read
# on the old wires (-6.0 ps against +17.1 ps, run 24). A net that the round put on the list only
# for cells that it swapped to another VT in place keeps its wires.
proc vt_twins {old new} {
  return [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base] && [regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base] \
    && $old_base eq $new_base}]
}
proc keep_vt_swapped_wires {} {
  set block [ord::get_db_block]
  set stream [open $::touched_file]
  set listed [lsearch -all -inline -not -exact [split [string trim [read $stream]] "\n"] {}]
  close $stream
  set kept {}
  set lines {}
  foreach name $listed {
    if {[dict exists $::round_listed $name]} {
      lappend lines $name
      continue
    }
    set net [$block findNet $name]
    set swapped_only [expr {$net ne "NULL" && [dict exists $::pins_before $name] \
      && [dict get $::pins_before $name] eq [net_pins $net]}]
    set swaps 0
    if {$swapped_only} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $::before $inst_name]} {
          set swapped_only 0
        } elseif {[dict get $::before $inst_name] ne $master} {
          if {[vt_twins [dict get $::before $inst_name] $master] && [dict get $::round_places $inst_name] eq [$inst getLocation]} {
            incr swaps
          } else {
            set swapped_only 0
          }
        }
      }
    }
    if {$swapped_only && $swaps} {
      lappend kept $name
    } else {
      lappend lines $name
    }
  }
  set stream [open $::touched_file w]
  foreach name $lines {
    puts $stream $name
  }
  close $stream
  utl::report "[llength $kept] nets keep their wires, changed only by VT swaps in place"
}
rename write_db eco_write_db
proc write_db {args} {
  if {$::env(ECO_ACTION) eq "repair"} {
    keep_vt_swapped_wires
  }
  eco_write_db {*}$args
}

# Both steps run once, on the first round, just before the session reads the constraints, which
# then find the reference registers behind the new mux buffers. Their nets join the ECO's list,
# so that the session gives them estimated wires until they are routed.
rename read_sdc eco_read_sdc
proc read_sdc {args} {
  if {$::first_round && ![info exists ::last_pass_cells]} {
    set ::partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "ifp_port"} {
        lappend ::partitions [$inst getName]
      }
    }
    set ::partitions [lsort $::partitions]
    set ::last_pass_cells [concat [mux_branch_buffers] [reset_delay_cells]]
    set stream [open $::touched_file a]
    foreach name $::last_pass_cells {
      puts $stream $name
    }
    close $stream
  }
  # the list and the cells' places as the round's repair finds them
  set stream [open $::touched_file]
  set ::round_listed {}
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set ::round_listed $name 1
  }
  close $stream
  set ::round_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::round_places [$inst getName] [$inst getLocation]
  }
  eco_read_sdc {*}$args
}

source $::env(FLOW_ROOT)/scripts/eco_top.tcl

# One session a mode repairs what the routed top still misses, with the parasitics extracted
# from the routed source, and a last session routes the nets it touched. Nets that were not
# touched keep their wires.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set work $::env(RESULTS_DIR)/6_eco_work.odb
set touched_file $::env(RESULTS_DIR)/6_eco_nets.txt

if {$::env(ECO_ACTION) eq "repair"} {
  set first_round [expr {![file exists $work]}]
  if {!$first_round} {
    read_db $work
  } else {
    read_db $::env(ECO_SOURCE)
    set stream [open $touched_file w]
    close $stream
  }
  set block [ord::get_db_block]
  remove_fillers

  # cells, masters and net pins before the round
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # test_mode tree
  # Every mode holds test_mode by case analysis, so the resizer leaves its 450 um net to the
  # muxes and partition pins unbuffered (440 to 830 ps of slew in run 17). A BUFx12f at the pin
  # drives the reset bypass beside it and one chain of BUFx24, a stage every 80 um, to each
  # corner's rx test mux and partition pin and to the core mux. It is built ahead of the
  # constraints and the extracted parasitics, on the placement estimate that insert_buffer needs.
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_ROOT)/scripts/clock_branch.tcl
  set test_net [$block findNet test_mode]
  if {$first_round && [llength [$test_net getITerms]] > 4} {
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
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }

  # scan input buffers
  # Both rates hold scan_in by case analysis, so the resizer left the BUFx2 that placement puts
  # on each scan input, and six of them drove their long nets at up to 432 ps of slew at SS
  # (run 20).
  if {$first_round} {
    set stronger [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {[string match scan_in_buffer_* [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        $inst swapMaster $stronger
      }
    }
  }

  set mode $::env(REPAIR_MODE)
  set core_clock [dict get {func_25g core_hi_clk func_10g core_lo_clk scan_shift scan_clk} $mode]
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(TOP_CONSTRAINTS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  proc read_routed_parasitics {} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [file rootname $::env(ECO_SOURCE)].spef
    }
  }
  read_routed_parasitics
  proc mode_summary {label} {
    utl::report [format "%s %s: setup %.1f ps, hold %.1f ps" $label $::env(REPAIR_MODE) \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  mode_summary before

  # tod register clock
  # The tree builder hung the tod_q flops on a branch whose last buffer but one drives a long
  # wire, so sign-off timed them 139 ps after the register that the port budget refers to at SS
  # (run 20), past the port skew limit and the tod hold. They get a leaf of their own, fed from the
  # tree net within 80 um whose arrival is nearest the mean top flop's less one leaf stage. A
  # BUFx12f there gave the 48 clock pins 61.5 ps of slew at TT, over the 60 ps limit (run 20).
  if {$first_round && [$block findInst tod_clock_leaf] ne "NULL"} {
    utl::report "the tod registers have their leaf already"
  } elseif {$first_round} {
    set clock_pins {}
    foreach bterm [$block getBTerms] {
      if {![string match tod* [$bterm getName]]} {
        continue
      }
      set waiting [list [$bterm getNet]]
      while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend clock_pins [$inst findITerm CLK]
          } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm Y] getNet]
          }
        }
      }
    }
    set clock_pins [lsort -unique $clock_pins]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $clock_pins {
      lassign [pin_point [[$iterm getInst] getName]/CLK] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $clock_pins]}]
    set centre_y [expr {$sum_y / [llength $clock_pins]}]
    set target [expr {[mean_clock_arrival $core_clock slow] - 40.0}]
    set best ""
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      lassign [pin_point [$inst getName]/Y] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) > 80.0} {
        continue
      }
      set found [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
      if {![dict exists $found $core_clock slow]} {
        continue
      }
      set cost [expr {abs([dict get $found $core_clock slow] * 1e12 - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::error FLW 26 "no tree net with a $core_clock arrival within 80 um of the tod registers"
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] tod_clock_leaf]
    set leaf_net [odb::dbNet_create $block tod_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$best findITerm Y] getNet]
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lassign [clear_point $centre_x $centre_y] x y
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $leaf setPlacementStatus PLACED
    global_connect
    utl::report [format "%d tod register clock pins on a leaf fed by %s, %.1f ps from the target" \
      [llength $clock_pins] [$best getName] $best_cost]
  }

  # wires of the nets that the ECO made or changed
  # The routed source's parasitics give a net that it lacks no wire at all: with them the tod
  # leaf's clock pins read 815.6 ps at SS, and sign-off, after routing, 847.3 ps (run 20), which
  # left 17.4 ps of setup and the tod hold to sign-off. Each net that this stage made or changed
  # gets the wire capacitance that placement estimates for it (the leaf then reads 828.6 ps);
  # the resizer estimates the nets that it changes in this session itself.
  # the wire capacitance of a net as timed now, the largest over the corners
  proc wire_cap {name} {
    sta::redirect_string_begin
    set failed [catch {report_net -digits 4 $name} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      utl::error FLW 29 "report_net $name: $message"
    }
    if {![regexp {Wire capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> low high]} {
      utl::error FLW 27 "no wire capacitance for $name"
    }
    return [expr {$high ne "" ? $high : $low}]
  }
  # Nets that the routed source annotates keep its wires; the others get the estimate.
  proc annotate_wires {names} {
    estimate_parasitics -placement
    set wire_caps {}
    foreach name $names {
      if {[get_nets -quiet $name] ne ""} {
        dict set wire_caps $name [wire_cap $name]
      }
    }
    read_routed_parasitics
    set count 0
    dict for {name cap} $wire_caps {
      if {[wire_cap $name] == 0.0} {
        set_load $cap [get_nets $name]
        incr count
      }
    }
    utl::report "$count of [dict size $wire_caps] nets made or changed by the ECO have no routed wire and get their estimated wire capacitance"
  }
  set stream [open $touched_file]
  set changed_nets [lsearch -all -inline -not -exact \
    [lsort -unique [concat [split [string trim [read $stream]] "\n"] tod_clock]] {}]
  close $stream
  annotate_wires $changed_nets
  mode_summary estimated

  # port hold against sign-off's reference register
  # A port budget counts from the register nearest the mean clock arrival. With both corners
  # loaded the constraints pick the register nearest it at every corner at once, while sign-off
  # times one corner a session and picks the register nearest that corner's mean, which launches
  # the ports earlier where it is earlier. Hold repair took 5 ps of margin and sign-off still
  # found the tod inputs 8.4 to 15.4 ps short in every mode (run 20). The ports' minimum input
  # delay here is lowered by the largest such difference over the corners, so that hold is
  # repaired against the register that sign-off will use.
  proc reference_shift {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set chosen [array names ::clock_arrival::chosen $name,*]
    if {![llength $chosen]} {
      # no register of this clock at this level, so no reference pin
      return [list "" 0.0]
    }
    if {[llength $chosen] != 1} {
      utl::error FLW 28 "expected one reference register for $name, found [llength $chosen]"
    }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    set rising {}
    dict for {pin corners} $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found $name]} {
        dict set rising [sta::get_full_name $pin] [dict get $found $name]
      }
    }
    set label [sta::get_full_name $reference]
    set shift 0.0
    dict for {corner mean} $means {
      set ranked {}
      dict for {pin corners} $rising {
        lappend ranked [list [expr {abs([dict get $corners $corner] - $mean)}] $pin]
      }
      set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
      set shift [expr {max($shift, [dict get $rising $label $corner] - [dict get $rising $nearest $corner])}]
    }
    return [list $reference [sta::time_sta_ui $shift]]
  }
  set port_groups {}
  if {$mode eq "scan_shift"} {
    # the ports that the constraints time against scan_clk in shift
    dict set port_groups scan_clk {rx_data_* rx_valid_* rx_sop_* rx_eop_* rx_err_* rx_empty_* rx_rst_n_* tod* core_rst_n scan_in*}
  } else {
    dict set port_groups $core_clock tod*
    foreach port {0 1 2 3} {
      dict set port_groups rx_clk_$port "rx_data_$port* rx_valid_$port rx_sop_$port rx_eop_$port rx_err_$port rx_empty_$port*"
    }
  }
  dict for {clock patterns} $port_groups {
    lassign [reference_shift $clock] reference shift
    utl::report [format "%s ports: sign-off's reference register up to %.1f ps earlier" $clock $shift]
    if {$shift > 0.0} {
      set_input_delay -clock $clock -reference_pin $reference -min [expr {-$shift}] [get_ports $patterns]
    }
  }

  # slew and capacitance against the routed wires, once, with a margin for sign-off's extraction
  set_dont_use $::env(DONT_USE_CELLS)
  if {$first_round} {
    repair_design -slew_margin 15 -cap_margin 10 -verbose

    # nets that repair_design leaves over the slew limit
    # A BUFx24 with 70 loads gave them up to 342 ps of slew at FF after the ECO stages of runs
    # 20 and 21, which the resizer's moves did not mend. Each data net with a pin still over
    # 300 ps at some corner gets a second driver, of the same cell, for the half of its loads
    # that lies farther from the first, placed at their centre.
    set_max_transition 300 [current_design]
    sta::redirect_string_begin
    set failed [catch {report_check_types -max_slew -violators} message]
    set text [sta::redirect_string_end]
    if {$failed} {
      utl::error FLW 30 "report_check_types: $message"
    }
    set slow_nets {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        set iterm [$block findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
          dict set slow_nets [[$iterm getNet] getName] 1
        }
      }
    }
    set split 0
    estimate_parasitics -placement
    foreach name [dict keys $slow_nets] {
      set net [$block findNet $name]
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
      }
      if {$driver eq "" || [llength $loads] < 2} {
        continue
      }
      lassign [driver_point [lindex $loads 0]] driver_x driver_y
      set ranked {}
      foreach load $loads {
        lassign [pin_point $load] x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
      }
      set ranked [lsort -real -index 0 $ranked]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
      }
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
      }
      insert_buffer -buffer_cell [$master getName] -load_pins [lmap entry $far {lindex $entry 1}] \
        -location [clear_point [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] \
        -buffer_name slew_split_$split -net_name slew_split_$split
      lappend changed_nets $name slew_split_$split
      incr split
    }
    utl::report "$split nets over 300 ps of slew got a second driver"
    if {$split} {
      annotate_wires $changed_nets
    }
  }

  if {$mode ne "scan_shift"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  } else {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  }
  source $::env(FLOW_ROOT)/scripts/boundary_hold.tcl
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set_dont_use $::env(DONT_USE_CELLS)

  # new and resized cells, and every net whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set nets $name 1
    }
  }
  utl::report "[llength $changed] cells added or resized, [dict size $nets] nets to route again"

  # legalize the changed cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  mode_summary after

  set stream [open $touched_file a]
  foreach name [dict keys $nets] {
    puts $stream $name
  }
  close $stream
  write_db $work
} else {
  # The touched nets lose their wires and every net gets a new guide, and the detailed router
  # keeps the wires that are left.
  read_db $work
  set block [ord::get_db_block]
  set stream [open $touched_file]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::report "[llength $names] nets touched, $count of them still wired before this session"
  # The full route: the detailed router of this release (26Q2) stopped the incremental route of
  # the release layout's first pass with DRT-1231 on a pin of an untouched flop whose net it had
  # ripped up, although pin access had found points for every pin. The make rule then runs this
  # session again with ECO_FULL_ROUTE=1, and every net is routed anew from the new guides, as the
  # base layout's detailed route was.
  if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) == 1} {
    set count 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::report "full route: the wires of $count more nets removed"
  }
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  global_connect
  set_thread_count $::env(NUM_CORES)
  set arguments {}
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 25 "the ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  # the flow's constraints as the source layout kept them (a pass of this stage keeps 6_1_fill.sdc)
  set source_sdc [file rootname $::env(ECO_SOURCE)].sdc
  if {![file exists $source_sdc]} {
    set source_sdc [file join [file dirname $::env(ECO_SOURCE)] 6_1_fill.sdc]
  }
  file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

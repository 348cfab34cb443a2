# One session a mode repairs what the routed top still misses, with the parasitics extracted
# from the routed source, and a last session routes the nets it touched. Nets that were not
# touched keep their wires.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set work $::env(RESULTS_DIR)/6_eco_work.odb
set touched_file $::env(RESULTS_DIR)/6_eco_nets.txt

if {$::env(ECO_ACTION) eq "repair"} {
  if {[file exists $work]} {
    read_db $work
  } else {
    read_db $::env(ECO_SOURCE)
    set stream [open $touched_file w]
    close $stream
  }
  set block [ord::get_db_block]
  remove_fillers

  set mode $::env(REPAIR_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(TOP_CONSTRAINTS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $::env(ECO_SOURCE)].spef
  }
  proc mode_summary {label} {
    utl::report [format "%s %s: setup %.1f ps, hold %.1f ps" $label $::env(REPAIR_MODE) \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  mode_summary before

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

  set_dont_use $::env(DONT_USE_CELLS)
  if {$mode ne "scan_shift"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  } else {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  }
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
  file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# The flow times one mode, with the test pins free, so it sees the shift paths only through the
# bounds that the constraints give them in that mode. This round times the routed database in
# the scan_shift constraints and repairs any hold that is left, moving only the cells it adds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(SIGNOFF_MODE) scan_shift
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(ECO_SOURCE)].spef
}

# cells before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
utl::report "Hold round added [llength $added] cells"

if {[llength $added]} {
  # legalize the new cells alone
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }

  # A detailed route over the old wires can stop on a pin without an access point
  # (DRT-1231) on nets that were not touched, so every signal wire is rerouted on the
  # guides of the incremental global route.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $::env(ECO_SOURCE)].sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# port delays from the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# timing repair
repair_timing_helper -setup

# The delay cells are freed for hold repair alone, because the scan links from one flop to the
# next would otherwise take about one plain buffer each.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

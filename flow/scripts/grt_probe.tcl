# Global-route probe: times a placed or clock-tree database twice, with the placement estimate
# and with the parasitics of a trial global route, and reports the worst paths of each with
# their nets' routed and estimated lengths, so that a loss between the two can be traced to
# its nets. The database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [file rootname $::env(PROBE_DB)].sdc
load_design $::env(PROBE_DB) $constraints
if {[info exists ::env(TOP_CONSTRAINTS)]} {
  source $::env(FLOW_ROOT)/scripts/top_constraints.tcl
}
if {[string match {[4-6]_*} $::env(PROBE_DB)]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

set report_dir $::env(REPORTS_DIR)/probe
file mkdir $report_dir
set paths_per_group 8

# nets named in a path report
proc report_nets {file} {
  set stream [open $file]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {(\S+) \(net\)\s*$} $line -> net]} {
      lappend nets $net
    }
  }
  close $stream
  return [lsort -unique $nets]
}

proc summary {label stream} {
  puts $stream "$label: setup wns [format %.1f [sta::worst_slack_cmd max]] tns [format %.0f [sta::total_negative_slack_cmd max]]"
}

set stream [open $report_dir/summary.txt w]
estimate_parasitics -placement
summary placement $stream
report_checks -path_delay max -group_path_count $paths_per_group -endpoint_path_count 1 \
  -fields {cap slew fanout net} -digits 1 > $report_dir/paths_placement.rpt
set placement_nets [report_nets $report_dir/paths_placement.rpt]

source $::env(PLATFORM_DIR)/fastroute.tcl
# Before the tree the clock nets have thousands of pins each, so they are left out.
global_route -congestion_iterations 30 -skip_large_fanout_nets 500 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
summary global_route $stream
report_checks -path_delay max -group_path_count $paths_per_group -endpoint_path_count 1 \
  -fields {cap slew fanout net} -digits 1 > $report_dir/paths_global_route.rpt

# nets of the worst paths, with their routed lengths
set nets [lsort -unique [concat $placement_nets [report_nets $report_dir/paths_global_route.rpt]]]
report_wire_length -net $nets -global_route -file $report_dir/wire_length.csv
puts $stream "nets on the worst paths: [llength $nets]"
close $stream
utl::report "probe: reports in $report_dir"

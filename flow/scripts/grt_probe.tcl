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
  puts $stream "$label: setup wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, tns [format %.0f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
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
write_guides $report_dir/route.guide
estimate_parasitics -global_routing
summary global_route $stream
report_checks -path_delay max -group_path_count $paths_per_group -endpoint_path_count 1 \
  -fields {cap slew fanout net} -digits 1 > $report_dir/paths_global_route.rpt

# nets of the worst paths, with their routed lengths
set nets [lsort -unique [concat $placement_nets [report_nets $report_dir/paths_global_route.rpt]]]
report_wire_length -net $nets -global_route -file $report_dir/wire_length.csv
puts $stream "nets on the worst paths: [llength $nets]"

# detours: routed length over the half perimeter of each net's pins, for nets over 20 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set csv [open $report_dir/wire_length.csv]
set ratios {}
while {[gets $csv line] >= 0} {
  if {![regexp {^grt: (\S+) ([0-9.]+)} $line -> name routed]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span >= 20.0} {
    lappend ratios [list [expr {$routed / $span}] $name $routed $span]
  }
}
close $csv
set ratios [lsort -real -decreasing -index 0 $ratios]
set worst [lrange $ratios 0 19]
if {[llength $worst]} {
  set mean [expr {[tcl::mathop::+ {*}[lmap item $worst {lindex $item 0}]] / [llength $worst]}]
  puts $stream [format "detour of the %d longest-detoured nets over 20 um: mean %.2f, worst %.2f" \
    [llength $worst] $mean [lindex $worst 0 0]]
  foreach item $worst {
    puts $stream [format "  %-50s routed %7.1f um, pins span %7.1f um, ratio %.2f" [lindex $item 1] \
      [lindex $item 2] [lindex $item 3] [lindex $item 0]]
  }
}
close $stream
utl::report "probe: reports in $report_dir"

# Clock-tree probe: builds the top's core tree on the placed database with the arguments in
# CTS_PROBE_ARGS, as the flow's tree step does, and reports how the top flops' arrivals spread.
# Nothing is repaired and the database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_ROOT)/scripts/cts_top_setup.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)

set arguments [string map [list "-sink_clustering_enable" "-sink_clustering_enable $::env(CTS_PROBE_ARGS)"] \
  $::env(CTS_ARGS)]
clock_tree_synthesis {*}$arguments
if {[info exists ::env(CTS_PROBE_CLOCK_WIRE)] && $::env(CTS_PROBE_CLOCK_WIRE) ne ""} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_PROBE_CLOCK_WIRE)
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_ROOT)/scripts/top_constraints.tcl
set_propagated_clock [all_clocks]

# arrivals of the top's own flops at the slow corner
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_hi_clk] {
  if {[dict exists $corners slow]} {
    lappend arrivals [expr {[dict get $corners slow] * 1e12}]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
proc percentile {values fraction} {
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set stream [open $::env(REPORTS_DIR)/cts_probe_$::env(CTS_PROBE_NAME).txt w]
puts $stream [format "%s: %d sinks, min %.1f p1 %.1f p50 %.1f mean %.1f p99 %.1f max %.1f ps, buffers %d" \
  $::env(CTS_PROBE_NAME) $count [lindex $arrivals 0] [percentile $arrivals 0.01] \
  [percentile $arrivals 0.5] $mean [percentile $arrivals 0.99] [lindex $arrivals end] \
  [llength [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]]]

# partition clock pins, with the macro tree's slew there
foreach inst [get_cells -filter "ref_name == ifp_port" *] {
  set pin [get_pins [get_full_name $inst]/core_clk]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[catch {get_property $pin slew_max} slew]} {
    set slew -1
  }
  puts $stream [format "%s core_clk %.1f ps, slew %s" [get_full_name $inst] \
    [expr {[dict get $found core_hi_clk slow] * 1e12}] $slew]
}
close $stream
report_clock_skew -setup

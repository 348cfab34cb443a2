source $::env(SCRIPTS_DIR)/load.tcl
set constraints [file rootname $::env(TIMING_DB)].sdc
if {![file exists $::env(RESULTS_DIR)/$constraints]} {
  set constraints 3_place.sdc
}
load_design $::env(TIMING_DB) $constraints
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/[file rootname $::env(TIMING_DB)]_timing.rpt
set stream [open $report w]

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set parts [split [get_full_name [$pin instance]] .]
  if {[llength $parts] < 2 && [string match *_ASAP7_75t_* [get_property [$pin instance] ref_name]]} {
    return top
  }
  return [lindex $parts 0]
}

# worst path to every endpoint, grouped by what it is
# Scan enable paths end on SE pins and are kept apart from the functional paths of the clock
# that they end on.
set groups {}
set units {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set endpoint [get_property $path endpoint]
  set startpoint [get_property $path startpoint]
  set clock [get_property $path endpoint_clock]
  if {[get_full_name $startpoint] eq "scan_en" || [string match */SE [get_full_name $endpoint]]} {
    set group scan_en
  } elseif {$clock eq "" || $clock eq "NULL"} {
    set group unclocked
  } else {
    set group [get_name $clock]
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list $slack 0.0 0 $endpoint]
  }
  lassign [dict get $groups $group] worst total count worst_pin
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $endpoint
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr count
  }
  dict set groups $group [list $worst $total $count $worst_pin]

  if {$group in {scan_en unclocked}} {
    continue
  }
  set key "[unit_of $startpoint] -> [unit_of $endpoint]"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 $slack $endpoint]
  }
  lassign [dict get $units $key] count worst pin
  if {$slack < $worst} {
    set worst $slack
    set pin $endpoint
  }
  if {$slack < 0} {
    incr count
  }
  dict set units $key [list $count $worst $pin]
}

puts $stream [format "%-16s %10s %12s %8s" paths "worst ps" "total ps" failing]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] worst total count
  puts $stream [format "%-16s %10.1f %12.1f %8d" $group $worst $total $count]
}

puts $stream "\nfunctional paths by unit (start -> end): failing endpoints, worst slack, its endpoint"
set order [lsort -real -index 1 [lmap key [dict keys $units] {list $key [lindex [dict get $units $key] 1]}]]
foreach item [lrange $order 0 24] {
  set key [lindex $item 0]
  lassign [dict get $units $key] count worst pin
  puts $stream [format "%-44s %6d %8.1f  %s" $key $count $worst [get_full_name $pin]]
}

# cells by threshold voltage
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
puts $stream [format "\ncells %d, RVT %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] $share]
close $stream

# worst path of each group and of the five worst unit pairs
set pins {}
foreach group [lsort [dict keys $groups]] {
  lappend pins [lindex [dict get $groups $group] 3]
}
foreach item [lrange $order 0 4] {
  lappend pins [lindex [dict get $units [lindex $item 0]] 2]
}
foreach pin [lsort -unique $pins] {
  report_checks -path_delay max -corner slow -to $pin -fields {fanout slew cap} -digits 1 >> $report
}
puts [exec head -60 $report]

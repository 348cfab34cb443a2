set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]

# In scan shift the top brings each partition's two clock pins within 30 ps of each other, and
# every partition closes its own hold with rx_clk up to 40 ps either side of core_clk.
set pin_offset_limit 30.0

set failures {}
set figures {}

set mode_name "$mode $corner"
proc fail {text} {
  lappend ::failures $text
  puts "FLAT TIMING FAIL $::mode_name: $text"
}

proc figure {name value} {
  lappend ::figures $name $value
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The divider of each file is used while it is read, since a layout written flat keeps
# slashes in its names and then marks its hierarchy with another character.
proc read_parasitics {file args} {
  if {![file readable $file]} {
    error "no parasitics $file"
  }
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "\*D_NET*" $line]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

proc read_all_parasitics {} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach port {0 1 2 3} {
    read_parasitics $::env(FLAT_PORT_SPEF) -path u_port$port
  }
}

# late arrival of a rising clock edge at a pin, with the clock that brings it
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] end]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
    return {}
  }
  set seconds [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
  return [list $clock [expr {$seconds * 1e12}]]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set instance [$pin instance]
    if {![string match *_ASAP7_75t_* [[$instance cell] name]]} {
      continue
    }
    if {[string match *u_core_clock_mux* [get_full_name $instance]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc loads {pin} {
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $others finish
  return $count
}

# latest and earliest arrival over a set of register clock pins
proc spread {clock pins} {
  set latest -1e30
  set earliest 1e30
  set missing 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {[lindex $arrival 0] ne $clock} {
      incr missing
      continue
    }
    set time [lindex $arrival 1]
    set latest [expr {max($latest, $time)}]
    set earliest [expr {min($earliest, $time)}]
  }
  if {$missing} {
    fail "$missing register clock pins get no $clock edge"
  }
  return [list $earliest $latest]
}

# Late clock arrival at the registers that the ports reach through logic alone, as
# {clock {earliest latest count}}, found from the timed paths that start or end at the ports,
# since this sta has no all_fanin or all_fanout. An input port gives the register that captures
# it, an output port the register that launches it.
proc port_register_arrivals {ports side} {
  if {$side eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  set found {}
  foreach end $ends {
    if {$side eq "input"} {
      if {[$end is_output_delay] || [$end is_path_delay]} {
        continue
      }
      set register [[$end pin] instance]
    } else {
      set register [[[[$end path] start_path] pin] instance]
    }
    set clock_pin [$register find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      set clock_pin [$register find_pin clk]
    }
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
      continue
    }
    set arrival [clock_arrival $clock_pin]
    if {![llength $arrival]} {
      continue
    }
    lassign $arrival clock time
    if {[dict exists $found $clock]} {
      lassign [dict get $found $clock] earliest latest count
      dict set found $clock [list [expr {min($earliest, $time)}] [expr {max($latest, $time)}] [incr count]]
    } else {
      dict set found $clock [list $time $time 1]
    }
  }
  return $found
}

proc port_figures {name ports side clock} {
  set found [port_register_arrivals $ports $side]
  if {![dict exists $found $clock]} {
    fail "$name ports reach no register of $clock"
    return
  }
  lassign [dict get $found $clock] earliest latest count
  figure ${name}_registers $count
  figure ${name}_arrival_min_ps [format %.1f $earliest]
  figure ${name}_arrival_max_ps [format %.1f $latest]
}

if {[catch {
  # libraries and netlists
  suppress_msg 1212
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  foreach netlist [list $::env(FLAT_PORT_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    if {![file readable $netlist]} {
      error "no netlist $netlist"
    }
    read_verilog $netlist
  }
  link_design oita_ifp

  # constraints, read as in sign-off
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
  # The port budgets count from the register nearest the mean clock arrival. Here that mean would
  # take in the partitions' registers as well, which the top's sign-off times through their
  # Liberty view: on the routed top of run 21 it put the tod reference 670.8 ps after the pin
  # against about 800 ps in sign-off, and the ports failed hold by up to 76 ps for that alone.
  # So the constraints are read without a reference here, and with a propagated tree each port
  # delay is then set again against the register that the top's sign-off chose for this mode and
  # corner, as its timing session wrote it.
  set ::clock_tree_built 0
  cd $::env(FLAT_ROOT)
  source constraints/oita_ifp.sdc
  if {$propagated} {
    set effective $::env(FLAT_ROOT)/build/signoff/oita_ifp/timing/$mode/$corner/effective.sdc
    if {![file readable $effective]} {
      error "no constraints of the top's sign-off in $effective"
    }
    set stream [open $effective]
    set referenced 0
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^set_(input|output)_delay .* -reference_pin } $line]} {
        eval [string map {" -add_delay" ""} $line]
        incr referenced
      }
    }
    close $stream
    if {!$referenced} {
      error "no port delay with a reference pin in $effective"
    }
    figure referenced_port_delays $referenced
  }

  # partition crossings
  # The receive FIFO and reset synchronizers inside each partition pass between its two clocks.
  # Its own constraints bound those paths without clock latency and give them no hold check, and
  # the top's constraints do not reach inside, so the same bounds are set here in both rates.
  if {$mode ne "scan_shift"} {
    set core_clocks [get_clocks {core_hi_clk core_lo_clk}]
    foreach port {0 1 2 3} {
      set receive_clock [get_clocks rx_clk_$port]
      # synchronized crossings, one core_hi period
      set_max_delay -ignore_clock_latency 853.333 -from $receive_clock -to $core_clocks
      set_max_delay -ignore_clock_latency 853.333 -from $core_clocks -to $receive_clock
      # asynchronous clocks, no hold check
      set_false_path -hold -from $receive_clock -to $core_clocks
      set_false_path -hold -from $core_clocks -to $receive_clock
    }
  }
  # receive reset in shift
  # In shift test_mode passes rx_rst_n around both synchronizer stages (checks/reset_bypass.sh
  # proves the output equal to the input whatever the flops hold), so their removal decides
  # nothing there. The partition's shift constraints take the same exception and time every
  # other path from rx_rst_n for hold, so the two must change together.
  if {$mode eq "scan_shift"} {
    set_false_path -hold -from [get_ports rx_rst_n_*] \
      -to [get_pins {u_port*/u_rx_fifo.u_rx_reset*.u_first/SETN u_port*/u_rx_fifo.u_rx_reset*.u_second/RESETN}]
  }
  if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
    puts "planted $::env(FLAT_EXTRA)"
    source $::env(FLAT_EXTRA)
  }
  if {$propagated} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The parasitics are read once, after the constraints: read a second time with no timing in
  # between, the partitions' nets carried their wires twice (18.9 fF against 13.6 fF on one net
  # of run 21, 94 ps of setup on its path).
  read_all_parasitics

  set report [open $out/$mode.$corner.rpt w]
  puts $report "flat timing, $mode at $corner, clocks $::env(FLAT_CLOCKS)"
  close $report

  # parasitics on every driven net
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/$mode.$corner.rpt a]
  puts $report $annotation
  close $report
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count names]} {
    error "no parasitic annotation report"
  }
  set unannotated 0
  foreach name [split [string trim $names] \n] {
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
      set pin [[sta::top_instance] find_pin [string trim $name]]
    }
    if {$pin eq "NULL" || [loads $pin]} {
      incr unannotated
    }
  }
  figure unannotated_drivers $unannotated
  if {$unannotated} {
    fail "$unannotated loaded nets have no parasitics"
  }

  # slack over the whole hierarchy
  foreach {side name} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {abs($slack) > 1e-3} {
      fail "no $name check was timed"
      continue
    }
    figure ${name}_slack_ps [picoseconds $slack]
    if {$slack < 0} {
      fail "$name slack [picoseconds $slack] ps"
    }
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format summary >> $out/$mode.$corner.rpt
    report_checks -path_delay $side -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      >> $out/$mode.$corner.rpt
  }

  # paths across the partition boundary
  set boundary [get_pins u_port*/*]
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no $name path crosses a partition boundary"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]
    figure boundary_${name}_slack_ps [picoseconds $slack]
    puts "worst $name path across the boundary: [picoseconds $slack] ps"
    report_checks -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack \
      -format summary >> $out/$mode.$corner.rpt
    report_checks -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack -digits 1 \
      >> $out/$mode.$corner.rpt
  }

  # core tree, every core register of both levels, from the mux output
  if {!$propagated} {
    puts "no clock tree, so skew, insertion and clock pins are not measured"
  }
  if {$propagated && $mode ne "scan_shift"} {
    set core_clock [dict get {func_25g core_hi_clk func_10g core_lo_clk} $mode]
    set mux_pins [get_pins -hierarchical *u_core_clock_mux*u_test_mux/Y]
    if {[llength $mux_pins] != 1} {
      error "expected one core clock mux output, found [llength $mux_pins]"
    }
    set mux [clock_arrival [lindex $mux_pins 0]]
    if {[lindex $mux 0] ne $core_clock} {
      error "$core_clock does not reach the core clock mux output"
    }
    # all_registers -clock follows the clock network without the case analysis: in both rates
    # it lists every register for core_lo_clk and scan_clk as well, and for the mode's core clock
    # also the partitions' receive registers, which the core tree reaches only through the scan
    # inputs of the rx test muxes that test_mode closes (2,332 registers in run 20). Those are
    # the registers of the receive trees, measured below, so the core registers are the others.
    set receive {}
    foreach port {0 1 2 3} {
      foreach pin [register_clock_pins rx_clk_$port] {
        dict set receive [get_full_name $pin] 1
      }
    }
    set pins {}
    foreach pin [register_clock_pins $core_clock] {
      if {![dict exists $receive [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    set inside [llength [lsearch -all -glob [lmap pin $pins {get_full_name $pin}] u_port*]]
    if {!$inside || $inside == [llength $pins]} {
      fail "core registers: $inside of [llength $pins] in the partitions"
    }
    lassign [spread $core_clock $pins] earliest latest
    figure core_registers [llength $pins]
    figure core_mux_arrival_ps [format %.1f [lindex $mux 1]]
    figure core_insertion_ps [format %.1f [expr {$latest - [lindex $mux 1]}]]
    figure core_insertion_min_ps [format %.1f [expr {$earliest - [lindex $mux 1]}]]
    figure core_skew_ps [format %.1f [expr {$latest - $earliest}]]

    # receive trees, from each rx_clk port
    set insertion 0.0
    set skew 0.0
    foreach port {0 1 2 3} {
      set source [clock_arrival [[sta::top_instance] find_pin rx_clk_$port]]
      if {[lindex $source 0] ne "rx_clk_$port"} {
        error "rx_clk_$port has no clock arrival at its port"
      }
      set pins [register_clock_pins rx_clk_$port]
      if {![llength $pins]} {
        fail "rx_clk_$port reaches no register"
        continue
      }
      lassign [spread rx_clk_$port $pins] earliest latest
      figure rx_insertion_${port}_ps [format %.1f [expr {$latest - [lindex $source 1]}]]
      figure rx_skew_${port}_ps [format %.1f [expr {$latest - $earliest}]]
      set insertion [expr {max($insertion, $latest - [lindex $source 1])}]
      set skew [expr {max($skew, $latest - $earliest)}]
    }
    figure rx_insertion_ps [format %.1f $insertion]
    figure rx_skew_ps [format %.1f $skew]

    # clock arrival at the port registers, from the clock's own port, for the connected blocks
    foreach port {0 1 2 3} {
      port_figures west_$port [get_ports "rx_data_$port* rx_valid_$port rx_sop_$port rx_eop_$port rx_err_$port rx_empty_$port*"] \
        input rx_clk_$port
    }
    port_figures east [get_ports tx_*] output $core_clock
    port_figures north [get_ports tod*] input $core_clock
    foreach port {0 1 2 3} {
      foreach pin_name {core_clk rx_clk} {
        set latest -1e30
        foreach pin [get_pins -of_objects [get_nets u_port$port/$pin_name]] {
          if {[$pin is_hierarchical] || ![$pin is_load]} {
            continue
          }
          set arrival [clock_arrival $pin]
          if {[llength $arrival]} {
            set latest [expr {max($latest, [lindex $arrival 1])}]
          }
        }
        if {$latest < -1e29} {
          fail "no clock reaches the loads of u_port$port/$pin_name"
          continue
        }
        figure partition_${port}_${pin_name}_arrival_ps [format %.1f $latest]
      }
    }
  }

  # scan shift, the two clock pins of each partition, taken at the first cells they feed
  if {$propagated && $mode eq "scan_shift"} {
    set worst 0.0
    foreach port {0 1 2 3} {
      set times {}
      foreach pin_name {core_clk rx_clk} {
        set earliest 1e30
        foreach pin [get_pins -of_objects [get_nets u_port$port/$pin_name]] {
          if {[$pin is_hierarchical] || ![$pin is_load]} {
            continue
          }
          set arrival [clock_arrival $pin]
          if {[lindex $arrival 0] eq "scan_clk"} {
            set earliest [expr {min($earliest, [lindex $arrival 1])}]
          }
        }
        if {$earliest > 1e29} {
          error "scan_clk does not reach u_port$port/$pin_name"
        }
        dict set times $pin_name $earliest
      }
      set offset [expr {[dict get $times rx_clk] - [dict get $times core_clk]}]
      figure scan_pin_offset_${port}_ps [format %.1f $offset]
      if {abs($offset) > $pin_offset_limit} {
        fail "u_port$port rx_clk arrives [format %.1f $offset] ps from core_clk, beyond $pin_offset_limit ps"
      }
      set worst [expr {max($worst, abs($offset))}]
    }
    figure scan_pin_offset_ps [format %.1f $worst]
  }
} message]} {
  puts "FLAT TIMING ERROR $mode_name: $message"
  exit 2
}

set stream [open $out/$mode.$corner.txt w]
puts $stream "clocks $::env(FLAT_CLOCKS)"
foreach {name value} $figures {
  puts $stream "$name $value"
}
puts $stream "failures [llength $failures]"
close $stream

if {[llength $failures]} {
  exit 1
}
puts "FLAT TIMING PASS $mode_name"
exit 0

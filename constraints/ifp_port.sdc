source /opt/signoff/sdc.tcl

# mode
# The flow sets no mode and gets func_25g with scan_en left free, so that the
# scan enable tree is built and timed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set scan_en_free 0
} else {
  set mode func_25g
  set scan_en_free 1
}
set core_period [dict get {func_25g 853.333 func_10g 1280.0 scan_shift 10000.0} $mode]
set rx_period [dict get {func_25g 2560.0 func_10g 6400.0 scan_shift 10000.0} $mode]
set test_value [dict get {func_25g 0 func_10g 0 scan_shift 1} $mode]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# receive clock
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup [expr {0.03 * $rx_period}] [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# In shift both pins carry scan_clk, matched within 30 ps at the top. The
# partition closes with rx_clk anywhere from 40 ps before to 40 ps after
# core_clk, so that the crossing paths keep their hold wherever it is placed.
# The window is uncertainty between the two clocks: as early and late source
# latency on rx_clk it would also open 80 ps between the launch and capture of
# every path inside the receive domain, whose flops share one pin.
if {$mode eq "scan_shift"} {
  foreach {from to} {rx_clk core_clk core_clk rx_clk} {
    set_clock_uncertainty -hold 48 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -setup [expr {0.03 * $core_period + 40}] -from [get_clocks $from] -to [get_clocks $to]
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
# test_mode is low in both rates and high in shift
set_case_analysis $test_value [get_ports test_mode]
if {!$scan_en_free} {
  # scan_en is low in both rates and high in shift
  set_case_analysis $test_value [get_ports scan_en]
}

# drivers and loads
# write_timing_model adds a clock port's driver to every arc of the block's
# views, so WRITE_VIEWS leaves the clock ports undriven.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# west, MAC inputs
set mac_inputs [get_ports {rx_data* rx_valid rx_sop rx_eop rx_err rx_empty*}]
set_input_delay {*}$rx_outside -max [expr {0.65 * $rx_period}] $mac_inputs
set_input_delay {*}$rx_outside -min 0 $mac_inputs

# east, queue manager outputs
set queue_outputs [get_ports {tx_data* tx_valid tx_sop tx_eop tx_empty* tx_desc* tx_status*}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# south, lookup and configuration buses
set bus_inputs [get_ports {core_rst_n cfg_accept srsp_* ersp_* preg_*}]
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set bus_outputs [get_ports {sreq_* ereq_* cfgw_*}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# south, scan chains
# Chain 0 is the receive chain, so its pins are timed on rx_clk. On
# core_clk they would fall under the crossing bounds below in both rates.
# the flow times a free scan_en like the chain inputs
set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
if {$scan_en_free} {
  set scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_en}]
}
set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max [expr {0.65 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_input_delay {*}$rx_outside -max [expr {0.65 * $rx_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max [expr {0.65 * $rx_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[0]}]
if {$scan_en_free} {
  # The scan inputs only switch in shift, whose 10 ns period leaves them far
  # more than one core_hi cycle. The flow bounds them at half the shift
  # period instead, so that the scan_en tree of about 3,300 flops is built for
  # slew and not for a func_25g path that never switches. Being set on the
  # ports, the bounds also replace the crossing bounds below on the receive
  # chain and the rx_clk loads of scan_en. The scan outputs keep their budget,
  # which sign-off times in both rates.
  set_max_delay 5000 -from [get_ports {scan_in* scan_en}]
}

# receive reset
# rx_rst_n comes straight from the MAC and is asserted asynchronously in both
# domains. In both rates it gets the partition's 35% of the core_hi period up
# to its synchronizers and no hold check.
if {$mode eq "scan_shift"} {
  # In shift test_mode takes rx_rst_n past the synchronizers to every receive
  # reset and clock-gate enable, and the top times it on scan_clk like every
  # other input, hold included. It counts from core_clk, whose pin the top's
  # core tree drives, so its paths into the receive domain take the window
  # between the two clocks. A maximum delay from the port would also count the
  # input delay, so the budget alone bounds it here.
  set_input_delay {*}$core_outside -max [expr {0.65 * $core_period}] [get_ports rx_rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rx_rst_n]
  # Removal at the synchronizer flops decides nothing in shift, since test_mode
  # passes rx_rst_n around both stages whatever they hold, as the reset bypass
  # proof (checks/reset_bypass.sh) shows.
  set_false_path -hold -from [get_ports rx_rst_n] \
    -to [get_pins {u_rx_fifo.u_rx_reset*.u_first/SETN u_rx_fifo.u_rx_reset*.u_second/RESETN}]
} else {
  # asynchronous reset, 35% of core_hi
  set_max_delay -ignore_clock_latency 298.667 -from [get_ports rx_rst_n]
  # asynchronous assertion, no hold check
  set_false_path -hold -from [get_ports rx_rst_n]
}

# rx and core crossings
if {$mode ne "scan_shift"} {
  # The receive FIFO's Gray pointers, its entries and the two reset crossings
  # pass between asynchronous clocks through synchronizers. Their skew is held
  # within one core_hi period, and hold does not apply.
  set_max_delay -ignore_clock_latency 853.333 -from [get_clocks rx_clk] -to [get_clocks core_clk]
  # synchronized crossings, one core_hi period
  set_max_delay -ignore_clock_latency 853.333 -from [get_clocks core_clk] -to [get_clocks rx_clk]
  if {$scan_en_free} {
    # The flow has no shift mode, in which these paths are timed for hold
    # with rx_clk up to 40 ps either side of core_clk. It gives them that
    # window plus the 8 ps hold uncertainty as a minimum delay instead, so
    # that hold repair covers them.
    set_min_delay 48 -from [get_clocks rx_clk] -to [get_clocks core_clk]
    # the shift window, as above
    set_min_delay 48 -from [get_clocks core_clk] -to [get_clocks rx_clk]
  } else {
    # synchronized crossings, no hold check
    set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
    # synchronized crossings, no hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
  }
}

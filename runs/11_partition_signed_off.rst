============================
Run 16: partition signed off
============================

The partition was rebuilt from synthesis with the constraints of d5bd098, in
which ``rx_rst_n`` keeps a hold false path and the flow pads nothing on it, and
the flow times ``scan_out`` against its budget. The flow's own mode is the same
at b343fc8 and af039c1, whose changes touch only ``scan_shift``. Detailed
routing ran at 7 threads, the stages before it at 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS (ps)
     - Cells
     - Other
   * - clock tree
     - -1.0
     - -11.2
     -
     - 2,315 hold endpoints at first
   * - global route
     - +4.2
     - +10.0
     -
     - 144 hold buffers, overflow 0
   * - routed
     - +13.6
     -
     - 13,016
     - 0 DRC after 2 h of detailed routing; 71%
   * - hold round
     -
     -
     - 13,016
     - no endpoint to repair, so the routed layout is kept

Sign-off
========

The first full run gave SIGNOFF FAIL with one timing miss, in ``scan_shift``
at SS. There ``test_mode`` takes ``rx_rst_n`` past its synchronizers to every
receive reset and clock-gate enable, a path of about 350 ps, and the 298.667 ps
bound of the rates applied to it too:

::

   fail setup/scan_shift/SS: -0.1253 ns (at least 0), rx_rst_n to u_rx_fifo.g_entry[7].u_gate.u_icg/ENA; 14 of 7450 endpoints miss

The tester holds ``rx_rst_n`` inactive through shift and the top gives it 7 ns
on ``scan_clk``, so in shift it is now bounded at one core_hi period, the
longest bound that sign-off accepts. The layout did not change. The second full
run, at af039c1, passed:

::

   PASS  slack        57 of 57 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 728 s
   figures: ... cell_area_um2=2394.9 wire_length_um=63043 power_mw=2.8986 period_ns=0.85333 setup_slack_ns=0.0142 hold_slack_ns=0.005803 ...
   SIGNOFF PASS ifp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 16
   * - Setup, worst mode and corner (ps)
     - -117 (recovery of ``rx_rst_n``)
     - +14.2
   * - Hold (ps)
     - passed
     - +5.8
   * - Checks failed
     - slack, exceptions, record
     - none

The scan shift simulation of the routed partition passes on all four chains
(569 and 3 x 1,035 flops, 0 errors).

Mutants
=======

The mutant check passes, with four survivors listed in its notes. One earlier
survivor, ``'!word_eop'`` stuck at 1 in the configuration relay, only adds an
end marker after a short frame that follows a configuration frame, which the
top's configuration engine ignores, so no top-level output changes. The
partition bench ``tb/ifp_port_config_tb.sv`` checks the configuration word bus
at the partition's pins and catches it. It runs as an extra bench, which counts
for coverage and mutants but not at a release, where the top-level bench alone
reaches the bar.

Two survivors invert the reset value of a slot's generation bit. The bit only
travels to the top and back with each request, and both levels leave reset
together, so no response can tell the two values apart and the interface does
not fix one. The other two, the learn permission of a slot allocated in the
same cycle as a port register write and the start marker of an aborted word,
have no test yet.

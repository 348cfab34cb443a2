=========================================
Runs 10 and 11: partition routed at SLOTS = 6
=========================================

The partition was rebuilt from synthesis on an empty build folder, with the
flow settings of run 6, and routed to GDS (run 10). The figures up to global
routing equal those of run 6 exactly, as the thread count was the same.

The hold round on the routed layout (``eco_port_hold.tcl``, scan_shift
constraints) then found 6 endpoints, the worst being the removal of
``rx_rst_n`` into the core-side reset synchronizer at -174.9 ps, and added 4
delay cells. Its detailed route kept 464 violations for two iterations and then
stopped with DRT-1231 on a scan-enable pin that the round had not touched. So
the receive reset's shift-mode hold was moved into the flow. In the flow's mode
``rx_rst_n`` now has the receive input's minimum delay instead of a hold false
path, and the run was taken again from the clock tree with the same placement
(run 11). The tree step then put 4 delay cells on ``rx_rst_n`` and the removal
into ``u_rx_reset_core.u_first`` came to +22.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS (ps)
     - Cells
     - Utilization
     - Other
   * - placement
     - +58.4
     - -14.8 (ideal clocks)
     - 10,233
     - 59%
     -
   * - clock tree
     - -1.0
     - -11.2
     - 10,944
     - 65%
     - 2,315 hold endpoints at first, 1,580 buffers
   * - global route
     - +4.2
     - +8.9
     - 13,015
     - 71%
     - overflow 0
   * - run 10, routed
     - +10.4
     - +3.9
     - 13,015
     - 71%
     - 0 DRC after 6 iterations, 45 minutes
   * - run 11, routed
     - +13.5
     - +4.1
     - 13,019
     - 71%
     - 0 DRC; the hold round then adds no cell

The flow's figures are its own, func_25g with the scan pins free, with both
corners loaded. The partition's core_clk tree reaches its flops 259 ps (rise)
after the pin at SS and 175 ps at FF, as its timing views give.

Sign-off of run 11
==================

A full ``signoff run`` on run 11 gave SIGNOFF FAIL with 24 checks passed
(lock, placement, size, structure, design, grid, lvs, equiv, crossings,
routing, bench, parasitics, electrical, corners, power, ir, coverage, rtl,
clocks, constrained, sdc, gatesim, drc and mutants). Three failed:

::

   fail recovery/func_25g/SS: -0.117 ns, rx_rst_n to u_rx_fifo.u_rx_reset.u_first/SETN; 4 of 6 endpoints miss
   fail setup/func_25g/SS: -0.063006 ns, rx_rst_n to u_rx_fifo.u_rx_reset_core.u_bypass/A1; 2 of 7452 endpoints miss
   fail output_setup/func_25g/SS: -0.017827 ns, u_rx_fifo.data_select[2]$_SDFFE_PN0P_/QN to scan_out[1]
   fail reasons: 2 of 8 exceptions have no reason
   error run: runs/signoff.csv has no row for ifp_port

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func_25g (ns)
     - -0.117
     - +0.022
     - +0.097
   * - hold slack, every mode (ns)
     - +0.034
     - +0.019
     - +0.006
   * - setup slack, scan_shift (ns)
     - +2.379
     - +2.654
     - +2.803

Hold passes in every mode, so the shift window as uncertainty between the two
clocks settles the 268 endpoints of run 5. The static drop is 0.31% against
1%, and the clock reaches the registers 264 ps after the pin with 30 ps of
skew. The four delay cells that the flow put on ``rx_rst_n`` for shift-mode
hold cost its recovery and its bound in both rates, and the flow did not time
``scan_out`` against its budget, since it bounded the scan pins at half the
shift period. The constraints now hold ``rx_rst_n`` inactive through shift,
with its delay bounded and no hold check, and the flow times ``scan_out`` as
sign-off does. Every exception has its reason right above it, and sign-off's sdc check
allows no bound above one core_hi period, so ``rx_rst_n`` keeps its 298.667 ps
bound in shift too. A rebuild from synthesis with these constraints (run 16)
was stopped in its detailed route, to land the work, so the mends have no
layout or verdict yet.

The scan shift simulation of run 11 shifted a pattern through all four chains
(569, 1,035, 1,035 and 1,035 flops) with no error.

======================================
Run 17: top routed, first sign-off run
======================================

The global route of run 14, at -198.1 ps after repair, was taken through
detailed routing, fill and GDS (run 17), so that the top has a layout and a full
sign-off run in this pass. Detailed routing ran at 8 threads on an otherwise
lightly loaded machine and ended clean after 7 iterations in 1 h 37 min, with a
peak of 29 GB:

::

   [INFO DRT-0199]   Number of violations = 17936.   (iteration 0, 40 min)
   [INFO DRT-0199]   Number of violations = 2131.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 21.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.

The GDS holds the four copies of the run-16 partition. The top's tree and global
route were built against the timing views of run 11, whose boundary differs only
in the receive reset's paths.

Sign-off
========

The full run took 42 minutes at 10 to 12 jobs, most of it in drc, rtl and
mutants. It gave SIGNOFF FAIL with 22 checks passed (lock, placement, size,
design, grid, coverage, bench, equiv, crossings, gatesim, parasitics, macros,
corners, power, exceptions, constrained, sdc, routing, mutants, drc, levels and
goals). Seven failed:

::

   fail undriven: 12 undriven nets and pins not listed under [[allow]] what = "undriven": place12720.A, ...
   fail slew/func_25g/SS: 244 pins over; worst u_rx_clock_mux_1.u_mux/A2 0.8324 ns (at most 0.32)
   fail port_buffers: 23 ports meet logic with no buffer or pad between: core_clk_sel, core_hi_clk, core_lo_clk, ...
   fail setup/func_25g/SS: -0.22492 ns, 688 of 21145 endpoints miss
   fail hold/func_25g/FF: -0.057677 ns, 27 of 21138 endpoints miss
   fail removal/scan_shift/SS: -0.15185 ns, core_rst_n to u_core_reset_sync.u_first/SETN
   fail hold/scan_shift/FF: -0.081871 ns, scan_in[18] to u_meter.s5_excess_fits$_DFF_P_/SI; 32 endpoints miss
   fail wells: 8 n-wells reach no tap (fill every row): 121.095,254.6775 um, ...
   fail drop/VDD: 2.4292 % (at most 2), 15.3 mV at u_meter.u_state_even.u_macro
   fail tree/func_25g: core_hi_clk, core_lo_clk: drives 2 registers with no tree between
   fail registers: 56 of 9875 registers' next states differ from the RTL: u_meter.s2_committed[0], ...

Every failure was then listed in ``signoff/pending`` and the run repeated at
10ba4ed, with the same figures:

::

   SIGNOFF OPEN oita_ifp (not signed off): 22 passed; open: rtl, structure, ir, lvs, slack, clocks, electrical

Causes
======

Undriven buffers
   Timing-driven global placement keeps its repair buffers, and put strings of
   them between each partition's ``scan_out`` pins and the top's ports. Scan
   stitching then compared the partition pin with the net behind the last
   buffer only, and moved the pin there, so the rest of each string lost its
   driver. ``scan_stitch.tcl`` now walks back to the head of the string.

Slew and port buffers
   The test and clock ports (``test_mode``, ``scan_en``, ``scan_in``,
   ``scan_clk``, the PLL clocks and ``core_clk_sel``) reach their loads with no
   buffer, so the long ``scan_clk`` net into the receive test muxes reaches
   832 ps. Repeaters for long wires were sized against the placed lengths, and
   after the detours of routing some of their inputs reach 634 ps.

Setup and hold
   The setup miss is that of run 14 after routing, with the tree's 130 ps
   between two branches. Hold in both rates misses on 27 endpoints at FF, on
   paths that global routing's repair did not see as short. In shift,
   ``scan_in`` into the first flops and ``core_rst_n`` into its synchronizer
   come too early, since the top's repair ran in the flow's mode, with those
   pins held by their rate-mode constraints.

Wells, drop and tree
   A 2 um piece of row beside the central column has no tap. The meter's state
   SRAM on the south edge draws its current far from the grid's strongest
   straps. The glitch-free mux's enable flops are clocked straight from the PLL
   ports, which the tree builder leaves alone.

RTL comparison
   ``u_meter.stage_timestamp`` is an unpacked array indexed 8 down to 2. The
   flow's synthesis names its bits ``[0][0]`` to ``[0][111]``, while sign-off
   reads the RTL as ``[2][0]`` to ``[8][15]``, so 80 of them find no partner and
   the 56 ``s2_committed`` bits that read them cannot be proved. The bench and
   gate simulation pass on the final netlist.

The project's own checks
========================

The scan shift simulation passes on all 20 chains of the routed top (16
partition chains of 569 and 1,035 flops, 4 top chains of 2,426, 0 errors).
Flat timing and the targets script were run on this layout, and their figures
are in the table of the README.

What comes next
===============

The top is rebuilt from placement with the stitching fix, buffers on the test and
clock ports, a tree of smaller buffers that starts the branch to the partitions
early, and hold repair in every mode. Its detailed route is started only once
global routing is near zero slack.

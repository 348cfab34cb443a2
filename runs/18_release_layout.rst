==========================================================
Run 23: the release-candidate layout from a clean checkout
==========================================================

One ``make signoff NUM_CORES=12`` from a clean checkout of the release
candidate built both levels with every change of run 22 (SLVT trees at both
levels, per-partition routing offsets in the balance, rx port buffers, the
boundary hold margin, the VLAN pair above the meter state stack). The build
folder of an earlier attempt at the same commit was lost with its machine, so
every stage ran anew. The partition's front end ran beside the top's
synthesis, and its back end beside the top's placement; the top's tree step
waits for the partition's routed views. The layout stages ran at e5088c3 up to
the first ECO pass and at 8a73440 from there (the ECO route's fallback, below);
the sign-off steps ran at 70b3e40, whose layout stages are those of 8a73440.
Every figure is at SS in ``func_25g`` unless stated, and the top's figures
rest on the typical-only SRAM views, so they are estimates.

Partition
=========

The partition's layout repeated the one recorded at e5088c3 exactly at 12
threads (routed wire 61,461 um), and sign-off passed it with 27 checks, the
record within its 2% (setup +18.4 ps, hold +6.2 ps, power 3.38 mW, cell area
2,303.1 um2).

Top, tree step to detailed route
================================

The tree step (scripts of 0e21976) logged:

.. code-block:: text

   Top flops: 1st percentile 376.4, 99th 390.2, latest 403.8 ps
   Register tree: latest top flop 538.8 ps with the routing offset, 4 delay cells
   u_port0 flops 9.9 ps short of 523.8 ps, inner latency 184.3 ps, 0 delay cells
   u_port1 flops 2.6 ps short of 523.8 ps, inner latency 184.3 ps, 0 delay cells
   u_port2 flops -4.7 ps short of 523.8 ps, inner latency 184.3 ps, 0 delay cells
   u_port3 flops -20.7 ps short of 523.8 ps, inner latency 184.3 ps, 1 delay cells
   u_port0 rx_clk 12.9 ps after core_clk in shift, 0 delay cells
   u_port1 rx_clk -10.6 ps after core_clk in shift, 0 delay cells
   u_port2 rx_clk -10.9 ps after core_clk in shift, 0 delay cells
   u_port3 rx_clk 12.9 ps after core_clk in shift, 0 delay cells

Repair in each mode after the tree and again at global route (the project's
summary lines, with the placement or global-route estimate):

.. code-block:: text

   before func_25g: setup -3.8 ps, tns -10 ps, hold 10.1 ps      tree step
   after func_25g: setup 0.1 ps, tns 0 ps, hold 10.1 ps
   before scan_shift: setup 279.3 ps, tns 0 ps, hold -136.7 ps
   after scan_shift: setup 279.3 ps, tns 0 ps, hold 9.4 ps
   before func_25g: setup 0.2 ps, tns 0 ps, hold 10.0 ps        global route
   before scan_shift: setup 281.5 ps, tns 0 ps, hold 10.0 ps

Global routing needed 3 extra rounds and ended with no overflow (727,933 um,
M3 at 25.9% of its capacity). Detailed routing ended with 0 violations after
7 iterations (630,893 um). With the routed parasitics the first ECO pass read
25G setup at -36.4 ps and shift hold at -4.8 ps.

ECO passes
==========

.. code-block:: text

   first pass   before func_25g: setup -36.4 ps, hold 5.7 ps
                after func_25g: setup 6.0 ps, hold 6.1 ps
                661 + 68 + 2 cells added or resized (10G, 25G, shift)
   second pass  before func_25g: setup -27.2 ps, hold 5.7 ps
                after func_25g: setup 5.3 ps, hold 5.7 ps
                18 + 37 + 1 cells added or resized
   sign-off     setup/func_25g/SS: -13.24 ps, 2 of 21145 endpoints, -24.6 ps in all

The first pass's incremental detailed route stopped in its third iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 164.
   [ERROR DRT-1231] Pin u_lookup.u_fdb.u_maintenance.write_row\[228\]$_SDFF_PP0_/SE does not have access point

Pin access had found points for every pin of the session (``#stdCellPinNoAp =
0``). The flop was neither moved nor resized by the ECO, and its ``SE`` net was
not among the touched nets; its ``SI`` net was. The run repeated the error at
the same pin. The cause inside the router was not found. The stage now runs the
route session once more on that error alone, with every net's wires removed
(8a73440), which routed clean in 7 iterations. That full route moved the
first pass's +6.0 ps to -27.2 ps, since the repair had timed the untouched
nets by their old wires. The second pass repaired it to +5.3 ps on its own
estimate, and its incremental route ended clean; sign-off then found
-13.2 ps on two endpoints of one path:

.. code-block:: text

   Startpoint: u_lookup.u_fdb.g_lookup[1].u_lookup.waiting[0]$_SDFF_PN0_
   Endpoint: u_lookup.u_fdb.u_maintenance.prepared_op[4]$_SDFFCE_PN0P_
     34   36.6660    0.0307    0.0624    1.1289 v wire16974/Y (BUFx16f_ASAP7_75t_R)
      1    1.3138    0.0281    0.1236    1.2525 v _61888_/Y (OR3x1_ASAP7_75t_R)
                                       -0.0132   slack (VIOLATED)

The 123.6 ps of the OR3x1 stage includes the wire from a BUFx16f with 34
loads. A third ECO pass on the second one's routed layout, tried as a stage of
its own and not kept, read the same -13.2 ps at its start, so the
routed parasitics had closed the gap between the stage's estimate and
sign-off, but its first repair move crashed the resizer:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

A probe of the same pass with setup repair's VT swap moves left out
(``-skip_vt_swap -skip_crit_vt_swap``, outside the flow, not kept) crashed in
the same way in its first sizing move (``rsz::SizeUpMove``), so the fault lies
in the global router's callback on any master swap in a session that reads the
second pass's database, not in the move. With the third pass removed, ``make
signoff`` reads the second pass's layout; the third pass is the next attempt at
the setup miss, once that crash's cause is found.

Sign-off and the project's checks
=================================

``make signoff`` on this layout (sign-off steps of 70b3e40):

.. code-block:: text

   pass  signoff_ifp_port  SIGNOFF PASS ifp_port: 27 passed
   FAIL  signoff_oita_ifp  SIGNOFF FAIL oita_ifp (not signed off): 26 passed; failed: slack, clocks, record
   pass  four_state
   pass  mux_pulse
   pass  scan_shift_ifp_port
   pass  scan_shift_oita_ifp
   FAIL  flat_timing
   pass  targets
   6 passed, 2 failed

The top's three failures:

.. code-block:: text

   fail setup/func_25g/SS: -0.01324 ns (at least 0), u_lookup.u_fdb.g_lookup[1].u_lookup.waiting[0]$_SDFF_PN0_/QN
        to u_lookup.u_fdb.u_maintenance.prepared_op[4]$_SDFFCE_PN0P_/D; 2 of 21145 endpoints miss, by 0.02456 ns in all
   fail slew/func_25g/TT: 61.081 ps (at most 60), u_core_clock_mux.u_stage_hi/CLK; 2 of 9711 pins over
   fail power_mw: 105.93, recorded as 101.83 (within 2.04)

The record holds the top's figures of run 21; it is renewed with ``--record``
once the layout that is to be released passes the other checks. Every other
check of the top passed, among them hold (+5.7 ps at FF), electrical, corners,
power, IR drop (0.80%), routing, DRC (155 of 775 windows), LVS, RTL
comparison, bench, gate simulation, coverage and mutants.

The targets script passed all 24 targets; from its output:

.. code-block:: text

   oita_ifp channels between hard objects        < 10 um                 2.14 um (u_lookup.g_bank\[0\].u_vlan_sram.u_macro to u_port3)  PASS
   core skew across the hierarchy, func_25g      <= 100 ps               81.4 ps (func_25g at SS)                                       PASS
   core insertion from the mux, func_25g         <= 595 ps               375.5 ps (func_25g at SS)                                      PASS
   rx skew                                       <= 80 ps                19.7 ps (func_25g at SS)                                       PASS
   rx insertion from rx_clk                      <= 350 ps               302.6 ps (func_25g at SS)                                      PASS
   oita_ifp IR drop on VDD                       <= 2 %                  0.765 %                                                        PASS
   oita_ifp IR drop on VSS                       <= 2 %                  0.795 %                                                        PASS

Flat timing, by mode and corner (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 25G, SS
     - 25G, FF
     - 10G, SS
     - 10G, FF
     - shift, SS
     - shift, FF
   * - setup slack
     - -13.2
     - +276.0
     - +120.2
     - +489.1
     - +276.9
     - +337.9
   * - hold slack
     - +23.2
     - +5.7
     - +23.2
     - +5.7
     - +18.2
     - -35.3
   * - hold across partition boundaries
     - +31.2
     - +14.7
     - +31.2
     - +14.7
     - +18.2
     - -35.3
   * - core insertion from the mux, earliest to latest
     - 294.1 to 375.5
     - 188.0 to 260.2
     - 294.1 to 375.5
     - 188.0 to 260.2
     -
     -
   * - core skew across the hierarchy
     - 81.4
     - 72.2
     - 81.4
     - 72.2
     -
     -
   * - rx insertion, worst port; rx skew
     - 302.6; 19.7
     - 201.6; 7.8
     - 302.6; 19.7
     - 201.6; 7.8
     -
     -
   * - rx_clk to core_clk at the partition pins, worst
     -
     -
     -
     -
     - 5.7
     - 12.2

Against run 21, core insertion fell from 654.4 to 375.5 ps and core skew from
175.8 to 81.4 ps, and rx insertion from 441.5 to 302.6 ps: the SLVT trees of
both levels, the partition's inner latency of 184.3 ps (259.6 ps before), and
the rx crossings driven from a BUFx24 at the port. The shift hold miss at FF
runs from ``rx_rst_n_3`` through the partition's reset bypass into
``u_port3/u_rx_fifo.acknowledged`` (and ``rx_rst_n_0`` into ``u_port0`` by
27.0 ps): the input's budget counts from the top's reference register at
255.3 ps, and the partition's flop is clocked at 348.8 ps. The top's sign-off
meets it through the partition's Liberty view.

Hand-off
========

``make handoff`` built all 34 views of both levels from this layout, and ``make
pin-order`` regenerated the pin-order tables; the top's north and south pins
moved with the release placement.

Not done
========

The setup miss and the clock slew at the top stay open (``top_setup`` and
``top_clock_slew`` in ``signoff/pending``), with the flat shift hold miss
(``flat_timing``). The record was not renewed, since the layout is not the one
to release. ``signoff run --release`` was not run, and no release was made.
The pending rows ``core_insertion``, ``core_skew``, ``rx_insertion`` and
``top_channels`` were removed on the figures above.

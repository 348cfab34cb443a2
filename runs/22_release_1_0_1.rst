=====================================================
Run 27: release 1.0.1 from an empty build folder
=====================================================

One ``make -j2 signoff NUM_CORES=12`` of ffbf638 ran in a fresh clone at a
path not used before (``/var/cache/oita-ifp/r101/oita-ifp``), with no
``build/`` folder. It started at 04:33:49 UTC and ended at 08:06:17 UTC
(3 h 32 min), with status 0. Both levels gave SIGNOFF PASS, and flat timing,
the targets script, both scan shifts, the four-state check and the mux pulse
test passed. A second clone of the same commit at another path ran ``make -j2
oita_ifp.cts`` beside it at the lowest priority. The top's figures rest on the
typical-only SRAM views and are estimates.

Stages
======

Wall time of each stage as its record gives it. Under ``make -j2`` the
partition ran beside the top's synthesis and placement, and its sign-off beside
the top's tree step.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Stage
     - Start (UTC)
     - Time
     - Database SHA-1, first 20 digits
   * - ``ifp_port.synth``
     - 04:33:49
     - 0 min 32 s
     - ``1_synth`` e1a3aec96293d2c8338d
   * - ``oita_ifp.synth``
     - 04:33:49
     - 1 min 8 s
     - ``1_synth`` 0432affdbfed18f5ab0b (floorplan stage)
   * - ``ifp_port.floorplan``
     - 04:34:22
     - 0 min 53 s
     - ``2_4_floorplan_pdn`` 21f7732f633373e5727a
   * - ``ifp_port.global_place``
     - 04:35:15
     - 2 min 18 s
     - ``3_3_place_gp`` 211f9023304f94815fd0
   * - ``ifp_port.place``
     - 04:37:33
     - 1 min 1 s
     - ``3_5_place_dp`` 5ca566455f4c698a7af0
   * - ``ifp_port.abstract``
     - 04:38:34
     - 0 min 18 s
     -
   * - ``ifp_port.cts``
     - 04:38:34
     - 0 min 56 s
     - ``4_1_cts`` c5188dc142e4c951a351
   * - ``oita_ifp.floorplan``
     - 04:38:53
     - 1 min 18 s
     - ``2_4_floorplan_pdn`` 2c50422c20089b4242af
   * - ``ifp_port.route``
     - 04:39:31
     - 29 min 16 s
     - ``5_2_route`` 98d6c140c5bd6d3f332f
   * - ``oita_ifp.place``
     - 04:40:11
     - 18 min 23 s
     - ``3_5_place_dp`` fe96b2746c9de90a5256
   * - ``ifp_port.final``
     - 05:08:48
     - 1 min 11 s
     - ``6_1_fill`` 2e73a783949bc09b5e23
   * - ``ifp_port.eco``
     - 05:09:59
     - 1 min 13 s
     - ``eco/6_final`` c22be75dae1b72f4ed2c
   * - ``ifp_port.views``
     - 05:11:12
     - 1 min 3 s
     -
   * - ``oita_ifp.cts``
     - 05:12:16
     - 13 min 49 s
     - ``4_1_cts`` 97406dc983f9443c90fc, ``4_cts`` e0ef82ab798fb946d460
   * - partition sign-off, its scan shift, four-state, mux pulse
     - 05:12:17
     - 6 min 44 s
     -
   * - ``oita_ifp.grt``
     - 05:26:05
     - 10 min 37 s
     - ``5_1_grt`` 8c5648f70daca2906585
   * - ``oita_ifp.route``
     - 05:36:43
     - 26 min 29 s
     - ``5_2_route`` adab022caef08aff14a1
   * - ``oita_ifp.final``
     - 06:03:12
     - 4 min 2 s
     - ``6_final`` 0ebc5f7b905164feb3c7
   * - ``oita_ifp.eco``, three passes
     - 06:07:14
     - 89 min 9 s
     - ``eco/6_final`` 095fcfaddaa78c87f548
   * - top sign-off
     - 07:36
     - 23 min 45 s
     -
   * - top scan shift, flat timing, targets
     - 08:00
     - 6 min 0 s
     -

The partition's databases equal run 23's from synthesis to routing
(``5_2_route`` 98d6c140c5bd6d3f332f), and the top's equal run 23's to
detailed placement (``3_5_place_dp`` fe96b2746c9de90a5256), since the top's
placement now reads the placed views whatever the order. The second clone gave
the same hash at every stage of both levels through the top's tree step and its
mode repairs (``4_cts`` e0ef82ab798fb946d460), and the same views. It was not
taken further.

Top, tree step to detailed route
================================

.. code-block:: text

   Took 48 tod register clock pins off the tree
   Branch to u_core_clock_mux.u_enable_hi/CLK: 165 um, 2 buffers
   Branch to u_core_clock_mux.u_request_hi/A: 166 um, 2 buffers
   Register tree: latest top flop 546.3 ps with the routing offset, 4 delay cells
   48 tod register clock pins on a leaf fed by clkbuf_4_11_0_core_clk, at 506.0 ps against the mean top flop's 501.4 ps
   before func_25g: setup 0.0 ps, tns 0 ps, hold 10.0 ps        global route
   before scan_shift: setup 280.8 ps, tns 0 ps, hold 10.0 ps

Global routing ended with no overflow after extra rounds (728,490 um).

ECO passes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Pass
     - Routed reading at its start, 25G
     - Cells changed (10G, shift, 25G)
     - Route
   * - 1
     - setup -28.2 ps, hold -16.1 ps
     - 72, 0, 154
     - incremental, 32 cut nets taken up, 0 violations, 631,384 um
   * - 2
     - setup -1.1 ps, hold 5.8 ps
     - 7, 0, 7
     - incremental, 15 cut nets, 0 violations, 631,380 um
   * - 3
     - setup -5.4 ps, hold 5.9 ps
     - 0, 0, 3
     - incremental, 15 cut nets, 0 violations, 631,388 um

No route stopped with DRT-1231. The third pass read -6.5 ps on its own
re-reading of the routed wires, yet sign-off found +25.3 ps on its layout. Each
pass's reading of 25G setup was set by the far end of one 57-load net of the
FDB learning queue (a BUFx16f with 64 fF, whose far NAND2 took 126.6 ps after
the first pass), and how the router ran that net decided the figure. The
re-reading keeps the old routed parasitics of a net whose driver the repair
resized, so it can be wrong in either direction. The stage stopped after its
third pass, not on a pass that changed nothing.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS ifp_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS oita_ifp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 24, not rebuilt)
     - Release 1.0.1 (this run)
   * - top setup, 25G SS
     - +10.4 ps
     - +25.3 ps
   * - top hold, FF
     - +5.7 ps
     - +5.8 ps
   * - top clock slew, TT
     - 49.2 ps
     - 49.5 ps
   * - top port skew
     - 30.5 ps
     - 27.0 ps
   * - top power, SS
     - 106.0 mW
     - 106.0 mW
   * - top cell area
     - 8,082.8 um2
     - 8,035.2 um2
   * - top wire
     - 632,090 um
     - 631,388 um
   * - flat setup, 25G SS
     - met
     - +8.4 ps
   * - flat core insertion, SS
     - 375.5 ps
     - 388.5 ps
   * - flat core skew, SS and FF
     - 81.5 and 72.2 ps
     - 97.6 and 82.2 ps
   * - flat rx insertion, SS
     - 302.6 ps
     - 310.7 ps (``rx_clk_2``)
   * - shift hold across the boundaries, FF
     - +26.3 ps
     - +24.6 ps
   * - scan pin offset, SS and FF
     - 5.7 and 12.2 ps
     - 6.5 and 13.2 ps

The partition's figures are those of release 1.0 (setup +18.4 ps, hold
+6.2 ps, 61,461 um of wire), with 368 excepted endpoints for the shift hold
check from ``rx_rst_n`` (run 25). The lock check is not applicable at a clone
outside the workspace that holds the locked files. The recorded figures of
``runs/signoff.csv`` held within their 2% at both levels, so the record was not
renewed.

Slip in the release steps
=========================

A ``make handoff NUM_CORES=4`` started in the clone after the run took the
thread count as a changed command and began the partition's synthesis again,
which removed the partition's synthesis results before it was stopped. The
partition's synthesis stage was run again at 12 threads. It gave the same
database (``1_synth`` e1a3aec96293d2c8338d) and netlist, so its key and every
downstream key were unchanged, and ``make -n -j2 signoff NUM_CORES=12`` then
kept all 30 stages. The release checks and ``make handoff NUM_CORES=12`` ran
after that.

Release checks and hand-off
===========================

``signoff run --release`` ran on each level in turn, with no other sign-off
beside it, and ``make handoff NUM_CORES=12`` ran beside the top's. The
hand-off check found all 34 views (HANDOFF PASS, 8 min 52 s), and the
pin-order tables written from the hand-off LEF equal the committed ones.

.. code-block:: text

   SIGNOFF PASS ifp_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS oita_ifp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Not checked
===========

The top's 25G setup depends on how one 57-load net is routed, which the ECO's
readings did not predict. Only one full build was made, so how much the
figure varies between layouts was not measured.

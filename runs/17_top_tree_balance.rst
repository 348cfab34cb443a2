=====================================
Run 22: the trees balanced at their causes
=====================================

Run 21 met sign-off at the top, but flat timing put its core flops up to
654.4 ps after the mux (limit 595 ps) and 175.8 ps apart across the hierarchy
(limit 100 ps), the rx flops of ``u_port2`` 441.5 ps after their port (limit
350 ps), and missed hold on paths across the partition boundaries. This run
reads those paths on the routed top of run 21, fixes each cause in the scripts,
and builds the new trees on the placement of run 20 (flow variant ``t3``). Every
figure is at SS in ``func_25g`` unless stated, and the top's figures rest on the
typical-only SRAM views, so they are estimates.

Causes on the routed top of run 21
==================================

Clock arrival at every core flop, flat, from the mux output:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Flops
     - Count
     - Min
     - Median
     - 90th
     - 99th
     - Max
   * - top
     - 9,707
     - 549.3
     - 570.0
     - 603.1
     - 647.3
     - 654.3
   * - ``u_port0`` and ``u_port3``
     - 3,118 each
     - 478.6
     - 498.1
     - 503.8
     - 508.7
     - 512.6
   * - ``u_port1``
     - 3,118
     - 500.2
     - 519.7
     - 525.4
     - 530.3
     - 532.8
   * - ``u_port2``
     - 3,118
     - 510.2
     - 529.7
     - 535.4
     - 540.3
     - 542.8

Three causes set these figures.

- The shift match. A BUFx2 padded every ``core_clk`` pin, so that it came no
  earlier than the ``rx_clk`` pin in shift, whose path has the rx test mux. It
  drove the partition's pin in 74.9 ps, in both rates.
- The SRAM clock pins. Each is 25 fF and was hung straight on a tree net.
  ``clkbuf_4_12_0`` drove 79.3 fF with two of them and took 51.1 ps at 117.9 ps
  of slew, and the level below took 81.5 ps. The 369 top flops after 620 ps,
  the FDB maintenance engine's among them, sit under such nets.
- The estimate. The tree step times every clock wire at M5. Routed, the latest
  top flop came 25 ps after its estimate, and each partition's latest flops
  from 20 ps before to 12 ps after theirs, so the balance, exact at the
  estimate, left the partitions 40 to 70 ps early.

The rx clocks of ``u_port1`` and ``u_port2`` were driven over their first
166 um by the MAC's driver alone. Sign-off's path shows the first chain buffer
reached with 112.4 and 184.8 ps of slew, and taking 59.2 and 73.5 ps:

::

   rx_clk_2 (in)                               72.4
   u_port2_rx_branch_113576/A (BUFx24)  slew 184.8
   u_port2_rx_branch_113576/Y            73.5  145.9
   u_rx_clock_mux_2.u_mux/Y (AO22x2)     55.5  209.2
   u_port2/rx_clk                              211.1

Changes
=======

- The mux output drives a root BUFx24 for each partition, and each root a chain
  to its partition. Each rx test mux takes ``scan_clk`` from the input net of
  the last buffer of its partition's chain, so that the test mux stands in for
  that buffer. A BUFx12f pads a ``core_clk`` pin only where its ``rx_clk`` pin
  still comes over 25 ps later in shift.
- Each SRAM clock pin gets a BUFx12f of its own, fed from the tree net whose
  arrival is nearest 90 ps ahead of the mean top flop.
- The balance counts with the routing offsets above (+26 ps for the latest top
  flop, -6 ps for the partitions), pads the register root until the latest top
  flop is 15 ps after the latest partition flops, and then pads each
  partition's root until its latest flops are 15 ps ahead of the latest top
  flop.
- Chain buffers are spaced evenly, and each rx crossing starts with a BUFx24
  at its port and has one more halfway.
- Every tree buffer of both levels is SLVT (below).

Tree step
=========

With RVT tree buffers, on the placement of run 20 (estimate, from the PLL port;
the mux output is at 256.0 ps):

::

   u_port0 rx_clk -2.4 ps after core_clk in shift, 1 delay cells
   u_port1 rx_clk 0.2 ps after core_clk in shift, 0 delay cells
   Top flops: 1st percentile 580.9, 99th 620.0, latest 630.6 ps
   Register tree: latest top flop 813.8 ps with the routing offset, 7 delay cells
   u_port1 flops 0.5 ps short of 798.8 ps, inner latency 259.6 ps, 3 delay cells

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - From the mux output, tree step
     - Run 20
     - Run 22 (RVT)
     - Target
   * - top flops, latest
     - 629.1 ps
     - 545.7 ps
     - at most 595 ps routed
   * - partition flops (pin and view latency)
     - 531 ps
     - 539.4 to 548.2 ps
     -
   * - shift, ``rx_clk`` pin after ``core_clk`` pin
     - 4.1 to 10.2 ps
     - -2.4 to 0.2 ps
     - within 30 ps
   * - rx pins of ``u_port1`` and ``u_port2``, from their ports
     - 217.0 and 208.2 ps
     - 228.3 and 188.5 ps
     - 176 ps with the RVT partition

The chain of ``u_port1`` had a buffer 4 um before its test mux, which spacing
the buffers evenly and the 110 um step of the rx crossings now avoid. All three
modes met setup and hold after the per-mode repairs that follow the tree.

Routed rehearsal
================

Flow variant ``t3`` took these RVT trees through the per-mode repairs, global
routing (3 extra rounds, no overflow, 726,563 um) and detailed routing (15,278,
1,691, 1,108, 23, 1 and then 0 violations), without the ECO stage. Sign-off's
timing groups on it (``--only parasitics,slack,clocks``) gave setup -33.2 ps at
25G, SS, on 63 endpoints, met hold, and passed all 15 clock items, port skew
included. Flat timing, from the mux output:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SS unless stated
     - Run 21, after two ECO passes
     - Run 22 rehearsal, before the ECO
     - Target
   * - core insertion
     - 654.4 ps
     - 574.3 ps
     - at most 595 ps
   * - core skew across the hierarchy
     - 175.8 ps (94.8 ps at FF)
     - 114.3 ps (56.2 ps at FF)
     - at most 100 ps
   * - top flops
     - 549.3 to 654.3 ps
     - 506.6 to 574.3 ps
     -
   * - latest flops of ``u_port0``, ``u_port3``
     - 511.1, 512.6 ps
     - 501.5, 492.5 ps
     -
   * - latest flops of ``u_port1``, ``u_port2``
     - 532.8, 542.8 ps
     - 545.2, 554.6 ps
     -
   * - rx insertion of ``u_port1``, ``u_port2``, from the port
     - 395.7, 441.5 ps
     - 443.9, 415.8 ps
     - at most 350 ps
   * - shift, ``rx_clk`` pin against ``core_clk`` pin
     - up to 4.7 ps
     - up to 21.2 ps
     - within 30 ps
   * - hold across partition boundaries
     - -9.4 ps (SS), -4.6 ps (FF)
     - -7.0 ps (SS), -12.2 ps (FF)
     - at least 0

Insertion is met, and the top's own spread fell from 105 to 68 ps once the SRAM
clock pins had buffers of their own. Skew still misses because the partitions
did not land where the balance put them: against the tree step, the latest
flops of the west partitions came 38 and 47 ps earlier and the east ones 0 and
6 ps later, while the balance had counted one mean offset of -6 ps. The west
chains also carry the scan taps' 130 um wires, which the M5 estimate slows. The
balance now counts each partition's own offset and the top's +29 ps (0e21976).
The rx crossing of ``u_port1`` had three stages, one of them 4 um before its
test mux, and got slower; the even spacing and the 110 um step leave it two.
The boundary hold misses are of the two kinds above, on a layout that had not
had its ECO stage, which repairs them with the views' margin.

Partition trees
===============

The partition's own clock latency (259.6 ps core and 174 ps rx in its slow
view) sets the top's balance point and takes half of the rx budget. Trees were
built on the partition's placement of run 16 with each buffer choice and timed
at the estimate (``CTS_ARGS``, flow variants ``p0`` to ``p6``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree buffers
     - Core flops behind the pin
     - rx flops behind the pin
   * - stock (BUFx16f root, BUFx24), RVT
     - 260.3 to 291.9 ps
     - 188.0 to 196.9 ps
   * - BUFx12f, BUFx24 root, RVT
     - 248.9 to 278.0 ps
     - 207.8 to 215.1 ps
   * - the same, clusters of 30 within 60 um
     - 248.9 to 278.0 ps
     - 207.8 to 215.1 ps
   * - BUFx12f, BUFx24 root, LVT
     - 207.1 to 233.4 ps
     - 169.0 to 180.6 ps
   * - BUFx16f, BUFx24 root, LVT
     - 212.7 to 235.4 ps
     - 169.0 to 180.6 ps
   * - BUFx12f, BUFx24 root, SLVT
     - 185.6 to 207.0 ps
     - 148.2 to 162.9 ps

Both levels now build their trees of SLVT buffers, about 3% of the partition's
cells against an SLVT share of 10.6%.

Hold across the partition boundaries
====================================

Flat timing of run 21 missed hold where sign-off, which times the partitions by
their Liberty views, met it. The paths were timed both ways, stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Path
     - View
     - Flat
     - Cause
   * - ``u_port0/sreq_vid[4]`` into the top's register, SS
     - +8.0 ps
     - -9.4 ps
     - the view's one clock-to-output arc is the late arrival, 31.0 ps after
       the partition's early path, less 19.1 ps for the 60.5 ps clock slew at
       the pin that the view leaves out
   * - ``rx_empty_2[1]`` into ``u_port2``'s FIFO, FF
     - +8.7 ps
     - -4.6 ps
     - the view's hold check has no partition OCV (8.3 ps) and no clock slew
       at the pin (9.1 ps)
   * - ``rx_rst_n_3`` into ``u_port3``'s reset synchronizer, shift
     - not timed
     - -34.3 and -41.2 ps
     - the flat script timed a removal that ``test_mode`` bypasses

Flat timing is right on the first two, so every hold repair of the top now
takes an early derate of 0.90 on the partition instances and 15 ps more hold
uncertainty at their clock pins. In the view timing of run 21 these read
-12.2 ps at SS (flat -9.4 ps) and -6.3 ps at FF (flat -4.6 ps), and left 82 and
30 endpoints under the 5 ps repair target. The third is a fault of the flat
script: the partition gives ``rx_rst_n`` no hold check, and in shift both
synchronizer stages are bypassed. The script now sets that exception in shift,
with a proof (``checks/reset_bypass.sh``, Yosys) that the synchronizer's output
equals its input in test mode whatever its flops hold. On the layout of run 21
this moved shift hold from -34.3 to -9.4 ps at SS and from -41.2 to +5.4 ps at
FF. The proof fails on ``tests/cases/checks/reset_bypass``, whose bypass is
swapped.

Floorplan
=========

The east VLAN bank faced the odd meter state SRAM over a 0.24 um sliver, which
the targets script measured as a 33.5 um channel. The VLAN pair now starts at
the first grid row above the meter state stack (69.12 um instead of 68.58 um).

Not done
========

The final trees (SLVT buffers, per-partition offsets) were not routed in this
run. The layout with every change of this run is built by one ``make signoff``
from a clean checkout of 0e21976 (the release candidate), which had finished
its early stages only when this record was written. The ECO stage and its hold
margins were not run on the rehearsal, and their setup cost was not measured.

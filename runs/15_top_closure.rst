=================================
Run 20: the top routed on the new floorplan
=================================

Run 19 left two causes open on the placed top: leaf buffers that the legalizer
had put across a bank from their flops, and a hold and setup conflict on the
``tod`` inputs that the per-mode repairs could not settle. This run fixes both
on the placement of run 18, then takes the top through global routing, detailed
routing and the new ECO stage. Figures are SS unless stated, and rest on the
typical-only SRAM views, so they are estimates.

Tree buffers beside their sinks
===============================

After the tree builder and its legalization, every tree buffer with three loads
or more that sits over 10 um from its loads' centre is put on the nearest free
row site to that centre (clear of the banks, the fixed cells and the buffers
already moved), held while the legalizer makes room, and released
(``relocate_clock_cells`` in ``flow/scripts/clock_branch.tcl``). Leaves go first.

::

   Moved 29 clock buffers matching clkbuf_* beside their sinks, the furthest from 37.1 um away

The legalizer moved the other cells by 0.8 um at most (22.9 um in all). Top flop arrivals from
the core mux output (246.2 ps after the PLL ports), placement estimate, after the
balance:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top flops
     - Run 19 build e
     - Run 20
     - Target
   * - 1st percentile
     - 523.5 ps
     - 530.2 ps
     -
   * - 99th percentile
     - 608.2 ps
     - 616.0 ps
     -
   * - latest
     - 660.4 ps
     - 629.1 ps
     - at most 595 ps
   * - spread, 1st percentile to latest
     - 136.9 ps
     - 98.9 ps
     - at most 100 ps with the partition flops (529 to 533 ps) inside it

The latest flops are now clocked by leaves that sit beside them (the FDB
maintenance engine and the ``sreq_*`` registers near ``u_port0``); they are late
because their whole subtree is, which the tree builder's balance leaves as it is.
Insertion stays 34 ps over the limit at the placement estimate.

Hold in both rates with buffers
===============================

With the new tree the per-mode repairs still left 25G hold at -23.8 ps on the
``tod_q`` flops. Their window is narrow: the port budget counts from the clock
at a mean-arrival register on another branch, and the 5% derating acts on the
whole of both clock paths. At SS the ``tod_q`` flops see 278 ps of room for
setup, and at FF they need about 95 ps of data delay for hold. An HB4 delay cell
gives 52 ps at FF but 151 ps at SS, so two of them met FF hold and broke 25G
setup, and 25G's setup repair then took them out again. A buffer slows only
about 2 times from FF to SS. Hold in both rates is now repaired with buffers,
and the delay cells are freed in shift alone (``flow/scripts/mode_repair.tcl``).
On the same tree, 25G hold went from -23.8 to -0.4 ps.

Per-mode repairs
================

One session a mode, 10G, shift and 25G in turn, then every mode timed again.
After the tree, placement estimate:

::

   before func_10g: setup 80.8 ps, tns 0 ps, hold -34.3 ps
   after func_10g: setup 80.8 ps, tns 0 ps, hold 10.0 ps
   before scan_shift: setup 287.8 ps, tns 0 ps, hold -196.5 ps
   after scan_shift: setup 287.8 ps, tns 0 ps, hold 10.0 ps
   before func_25g: setup -27.7 ps, tns -239 ps, hold 10.0 ps
   after func_25g: setup 0.1 ps, tns 0 ps, hold -1.4 ps
   before func_25g: setup 0.1 ps, tns 0 ps, hold -1.4 ps
   before func_10g: setup 80.8 ps, tns 0 ps, hold -1.6 ps
   before scan_shift: setup 287.8 ps, tns 0 ps, hold 3.2 ps

Global routing
==============

Global routing needed 3 extra rounds and ended with no overflow, 727,130 um of
wire and 15.2% of the routing resources in use (M6 31.6%, M7 32.4%). Setup at
the global-route parasitics read -64.0 ps on 537 endpoints before the flow's
repair, against +0.1 ps after the tree, and the flow's repair ended at +0.4 ps.
Run 17's top lost 575 ps over the same step. The per-mode repairs at global
route:

::

   before func_10g: setup 87.2 ps, tns 0 ps, hold -0.3 ps
   after func_10g: setup 87.2 ps, tns 0 ps, hold 10.0 ps
   before scan_shift: setup 282.0 ps, tns 0 ps, hold 9.4 ps
   after scan_shift: setup 282.0 ps, tns 0 ps, hold 10.0 ps
   before func_25g: setup -26.4 ps, tns -262 ps, hold 10.0 ps
   after func_25g: setup 0.3 ps, tns 0 ps, hold 0.8 ps
   before func_25g: setup 0.4 ps, tns 0 ps, hold 0.8 ps
   before func_10g: setup 87.2 ps, tns 0 ps, hold 0.6 ps
   before scan_shift: setup 282.0 ps, tns 0 ps, hold 6.0 ps

Every mode met setup and hold at global route, so detailed routing was started
from this database.

Detailed routing
================

Detailed routing took 1 h 3 min on 12 threads (peak 30.3 GB) and ended clean
after four passes (9,661, 1,158, 837, 27 and then 0 violations), with 630,208 um
of wire and 560,969 vias. The antenna check found no violation.

Sign-off of the routed layout
=============================

``signoff run signoff/oita_ifp.toml -D stage=base`` judged the routed layout
ahead of the ECO stage, with every group but the bench, coverage, mutants,
gate simulation and the design rule deck (those run on the final layout).

::

   FAIL  structure    6 of 7 items passed
           fail pending/undriven: nothing fails under the pending row oita_ifp:structure:undriven: remove the row
   FAIL  lvs          7 of 8 items passed
           fail pending/wells: nothing fails under the pending row oita_ifp:lvs:wells: remove the row
   FAIL  ir           2 of 3 items passed
   FAIL  clocks       15 of 16 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        62 of 72 items passed
           fail setup/func_25g/SS: -0.024225 ns (at least 0) ... 50 of 21145 endpoints miss
           fail hold/func_25g/SS: -0.053114 ns (at least 0), tod[15] to tod_q[15]$_DFF_P_/D
   OPEN  rtl          5 of 6 items passed

The stitching fix, the rows dropped at tapping, the SRAM straps and the tree
cells ahead of the mux's enable flops closed four classes of run 17: no
undriven net, every n-well tapped, static drop 0.91% on VDD and 0.90% on VSS
(against 2.43% and 2%), and every clock check, the port skew of the ``tod``
registers included (16 ps from the mean, against 42.7 ps). The four pending
rows were removed.

What remained:

- Setup: -24.2 ps on 50 endpoints at 25G, SS, against -224.9 ps on 688 in run
  17.
- Hold: -53.1 ps at SS on the ``tod`` inputs in every mode. The port budget
  counts from a register at the mean, and with the 5% derating on both clock
  paths the ``tod`` inputs need about 100 ps of data delay at SS.
- Slew: 45 pins over 320 ps at SS, ``test_mode`` (up to 888 ps, unbuffered
  because every mode holds it constant), the BUFx2 scan input buffers (up to
  432 ps) and a few repeaters and hold buffers on long MAC input wires.
- RTL: 56 registers of the meter's stage 2 still differ, now with the same names
  at both ends. The netlist has no register named ``s1_timestamp_pick[1]``,
  which they read, and gate simulation passes on both netlists, so the cause
  is most likely a register that synthesis removed; it is not settled.

ECO stage
=========

``flow/scripts/eco_top.tcl`` (scripts of c0505db) ran one session a mode on the
routed database with its extracted parasitics, 10G, shift and 25G, and a last
session that routed again only the nets whose pins had changed. The first round
also gave ``test_mode`` a tree (a BUFx12f at the pin and BUFx24 chains of 74 to
389 um to the five clock muxes and four partition pins), fed the 48 ``tod_q``
flops from a leaf of their own on the tree net nearest the mean arrival less one
stage (``clkbuf_6_58_0``, 6.2 ps from that target), and repaired slew against
the routed wires with a margin.

::

   before func_10g: setup 127.8 ps, hold -50.4 ps
   103 cells added or resized, 187 nets to route again
   after func_10g: setup 127.8 ps, hold 5.1 ps
   before scan_shift: setup 284.1 ps, hold 4.7 ps
   after scan_shift: setup 284.1 ps, hold 5.1 ps
   before func_25g: setup -24.2 ps, hold -6.3 ps
   54 cells added or resized, 158 nets to route again
   after func_25g: setup 0.0 ps, hold 5.1 ps
   332 nets touched, 236 of them still wired before this session

The route session took 36 min on 12 threads (peak 32.3 GB) and ended with no
violation after six passes (1,358, 109, 83, 1, 1, 0).

Sign-off after the ECO stage
============================

``signoff run signoff/oita_ifp.toml --record`` with every check but the
function group (design, bench, coverage and mutants, which CI runs on every
landing):

::

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   10 of 19 items passed
           fail slew/func_25g/SS: 8 pins over; worst scan_in_buffer_0/Y 0.4317 ns (at most 0.32)
   OPEN  slack        63 of 72 items passed
           fail setup/func_25g/SS: -0.017367 ns (at least 0), tod_q[0]$_DFF_P_/QN to u_gate.due[5]$_DFF_P_/D; 13 of 21145 endpoints miss
           fail hold/func_25g/FF: -0.014342 ns (at least 0), tod[6] to tod_q[6]$_DFF_P_/D; 31 of 21138 endpoints miss
   FAIL  clocks       12 of 15 items passed
           fail slew/func_25g/TT: 61.475 ps (at most 60), tod_q[0]$_DFF_P_/CLK; 5 of 9711 pins over

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off, top
     - Run 17
     - Run 20, routed
     - Run 20, after ECO
   * - setup, 25G, SS
     - -224.9 ps, 688 endpoints
     - -24.2 ps, 50 endpoints
     - -17.4 ps, 13 endpoints
   * - hold, worst mode and corner
     - -151.9 ps (shift)
     - -53.1 ps (tod, SS)
     - -15.4 ps (tod, FF)
   * - slew over 320 ps, SS
     - 244 pins, up to 832 ps
     - 45 pins, up to 888 ps
     - 8 pins, up to 432 ps
   * - static drop, VDD
     - 2.43%
     - 0.91%
     -
   * - undriven nets, untapped wells
     - 12 and 8
     - 0 and 0
     - 0 and 0

The design rule deck passed (3 of 3 items), and so did the RTL comparison's
other five items. The verdict line:

::

   SIGNOFF FAIL oita_ifp (not signed off): 20 passed; failed: clocks, goals; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record; not run: design, bench, coverage, mutants

``goals`` failed only because the bench, which measures the frame interval, was
left out of this run. The clock slew item had no pending row when the run
started; one was added after it.

The ECO closed ``test_mode`` and most of the hold, and two of its own choices
fell short. Its hold repair was timed with both corners loaded, while sign-off
times one corner a session against a reference register picked for that
corner, so the ``tod`` inputs stayed 8 to 15 ps short. The BUFx12f leaf it gave
the 48 ``tod_q`` flops puts 61.5 ps of clock slew on them at TT, over the 60 ps
limit, and the setup miss at 25G now starts at those flops. The six BUFx2 scan
input buffers were left as they were, since both rates hold ``scan_in`` constant
and the resizer skips such nets. The ECO script now uses a BUFx24 leaf and
BUFx6f scan buffers (868be6f); that has not been run.

Flat timing
===========

``checks/flat_timing.sh`` on the sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Target
   * - core insertion from the mux, both rates
     - 658.7 ps
     - 369.8 ps
     - at most 595 ps
   * - core skew across the hierarchy
     - 180.4 ps
     - 97.4 ps
     - at most 100 ps
   * - rx insertion, rx_clk_2 and rx_clk_1
     - 441.6 and 395.7 ps
     - 249.7 and 213.4 ps
     - at most 350 ps
   * - rx skew
     - 9.1 ps
     - 5.5 ps
     - at most 80 ps
   * - shift, rx_clk pin after core_clk pin
     - 4.8 ps
     - 4.6 ps
     - within 30 ps
   * - hold, 25G
     - -45.7 ps
     - -23.2 ps
     - at least 0

The shift pin match is met (87.8 ps in run 17), and its pending row was removed.
In both rates the check also fails because 2,332 registers of the partitions
read a core clock edge as well as their rx clock: OpenSTA passes the core clock
through the rx test muxes' scan inputs, which build e of run 19 took from the
core branch, although ``test_mode`` holds them off. The insertion and skew
figures include those registers. A constraint that stops the core clocks at the
muxes' scan inputs in both rates is the next change to the constraints.

The targets script then failed on insertion, skew and rx insertion (as above),
and on one channel of the new floorplan: the east VLAN bank and the odd meter
state SRAM face each other over 0.2 um across 33.5 um. It passed utilization,
aspect, layers, the SLVT share (6.1% at the top, 8.3% over the block), the
top's size (42,345 cells against 66,562) and static drop (0.91% top, 1.21%
with the partition).

Not run on this layout: the hand-off views and the pin-order tables, and the
bench, coverage and mutants in the sign-off run (CI ran them on ab0dad6 and
passed).

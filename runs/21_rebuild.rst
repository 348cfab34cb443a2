=====================================================
Run 26: why a clean build differed, and the new stages
=====================================================

Release 1.0 (b20dbdc) was signed off on a top layout whose stages up to the
second ECO pass were kept from run 23's build folder. A ``make signoff
NUM_CORES=12`` of 0ee73e4 in a fresh clone at a new path, with an empty
``build/``, repeated the partition exactly but gave the top another placement,
and stopped in the second ECO pass:

.. code-block:: text

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for
   load pin 'u_core_clock_mux.u_select_hi_n/A'

The flow logs the first 20 hex digits of each database's SHA-1, so the stage
where two builds part can be found without a layout comparison.

Cause of the different layout
=============================

Both builds ran the same commands on the same netlist (top ``1_synth``
0432affdbfed18f5ab0b in both). The top's placement reads the partition's
timing views from the partition's results folder, and two stages wrote views
there: the abstract of the placed partition, and later the routed views, which
overwrote them. Run 23 started the top's placement beside the partition's
route, so it read the placed views. A plain ``make signoff`` builds the
partition to the end first, so the top's placement read the routed views.
Neither the path nor thread scheduling played a part.

Two builds at other paths at 12 threads showed it, one with each set of views
(the second with the partition's results copied from run 23):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Database
     - Run 23 (``/work/release/main``)
     - Placed views, new path
     - Routed views, new path
   * - partition ``1_synth``
     - e1a3aec96293d2c8338d
     - e1a3aec96293d2c8338d
     - (copied)
   * - partition ``3_5_place_dp``
     - 5ca566455f4c698a7af0
     - 5ca566455f4c698a7af0
     - (copied)
   * - top ``1_synth``
     - 0432affdbfed18f5ab0b
     - 0432affdbfed18f5ab0b
     - 0432affdbfed18f5ab0b
   * - top ``2_4_floorplan_pdn``
     - 2c50422c20089b4242af
     - 2c50422c20089b4242af
     - 2c50422c20089b4242af
   * - top ``3_1_place_gp_skip_io``
     - 21e67d1d7a660afdb4a9
     - 21e67d1d7a660afdb4a9
     - 21e67d1d7a660afdb4a9
   * - top ``3_3_place_gp``
     - febe20cadbc7e2936329
     - febe20cadbc7e2936329
     - d01589d1f3307951e019
   * - top ``3_5_place_dp``
     - fe96b2746c9de90a5256
     - fe96b2746c9de90a5256
     - 800e7a7891283b504f22

The timing-driven global placement is the first step that reads the views'
timing, and the routed views gave exactly the placement of the clean rebuild
(800e7a7891283b504f22). Since 79284b1 the placed views have a folder of their
own (``build/flow/ifp_port/abstract``), which only the abstract stage writes.
The top's floorplan and placement read them and the tree step on reads the
routed views, so a build no longer depends on the order in which make runs the
stages. The flow's make is called with ``-j1``, because under ``make -j2`` it
took jobs from the job server and started the partition's ``do-3_2_place_iop``
before its global placement existed (ORD-0007). The partition's synthesis reads
only the files of its sign-off design, and gave the same netlist
(e1a3aec96293d2c8338d); the top's reads its whole hierarchy, because the front
end elaborates a black box's body, and also gave run 23's netlist.

Tree step
=========

The tree step now owns every net of the held clock cells and every cell that a
late ECO pass had added on run 23's layout: the PLL branches take a stage every
60 um, the rate select a chain of BUFx6f held like the mux, the ``tod``
registers an LVT BUFx24 leaf, and ``test_mode`` its tree. A trial of the tree
step on run 23's placement, with run 23's routed partition views, at 8 threads:

.. code-block:: text

   Took 48 tod register clock pins off the tree
   Branch to u_core_clock_mux.u_enable_hi/CLK: 165 um, 2 buffers
   Branch to u_core_clock_mux.u_request_hi/A: 166 um, 2 buffers
   Register tree: latest top flop 546.3 ps with the routing offset, 4 delay cells
   48 tod register clock pins on a leaf fed by clkbuf_4_11_0_core_clk, at 506.0 ps against the mean top flop's 501.4 ps
   20 scan input buffers take a BUFx6f
   worst slack max 0.64
   worst slack min 7.14

Its first version stopped with EST-0104 at the ``test_mode`` tree, because the
parasitics were not estimated again after the leaf's supplies were connected
(fixed in 3c8fe30). A version that chose the leaf's feed for a fixed 40 ps leaf
stage put the ``tod`` registers 48 ps after the mean top flop (541.4 against
493.3 ps), past the port skew limit, and the feed is now chosen again with the
stage's measured delay. After that first version's tree step every mode met
setup and hold at the estimate (``func_25g`` +0.4 ps, hold +10.0 ps, against
+0.1 and +10.1 ps in run 23). The final version ran through the tree step
alone.

ECO stage
=========

The ECO stage is one stage of up to three passes (``eco_1`` to ``eco_3``), which
ends when a pass changes nothing. Its sessions ran on run 23's routed base
layout at 8 threads, with the partition's ``scan_shift`` views for the shift
session. That layout lacks the tree step's new cells, so its ``tod`` paths
missed, which is not what a rebuild will see:

.. code-block:: text

   before func_10g: setup 211.6 ps, hold 0.7 ps
   37 nets of held cells are held for the pass
   37 cells added or resized, 66 nets to route again
   before scan_shift: setup 286.2 ps, hold -22.8 ps
   after scan_shift: setup 286.2 ps, hold 5.8 ps
   before func_25g: setup -36.4 ps, hold -0.7 ps
   routed wires again, round 1, func_25g: setup 3.8 ps, hold 6.1 ps
   routed wires again, round 3, func_25g: setup 5.7 ps, hold 6.1 ps
   148 cells added or resized, 502 nets to route again
   385 nets keep their wires, changed only by VT swaps in place
   40 untouched nets with a wire cut inside their own pin lose their wires

The shift session now sees the hold from the receive resets into the
partitions (-22.8 ps) through the partition's shift views and repairs it. The
route session was stopped at its global route, because another detailed route
of the top held 27 GB of the machine's 47 GB.

DRT-1231
========

The incremental ECO route of run 23's first pass stopped at the start of
detailed routing's iteration 2, after pin access had found points for every pin:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 164 violations.
   [ERROR DRT-1231] Pin u_lookup.u_fdb.u_maintenance.write_row\[228\]$_SDFF_PP0_/SE does not have access point

The flop (SDFHx1, orientation MX) and every wire around it are the same in the
base layout and in the ECO's work database, and the ECO placed no cell in its
row within 14 sites of it, so the placement is not the cause. The SE net was not
touched, and its base wire leaves the pin along the pin's own M2 bar in two
pieces that meet at x = 100.890 um, 23 nm inside the bar's east end. That point
is a gcell line that was a worker boundary when the base route cut the wire.
The detailed router works in boxes of 7 gcells whose edges move by iteration,
and iteration 2's edges fall on that line. In the ECO route the box east of it
still had markers, so it was routed again, and a kept wire end that touches a
pin brings the pin into the box with only the access points that lie inside
it. Every access point of the SE bar lies to the west, so the pin arrived with
none. No rule for the new cells' placement can remove such a cut, since it lies
in a net that the ECO does not touch.

A scan of the work database found 41 such cuts on 40 untouched nets, all on the
M2 bars of flop pins (17 SE, 14 SI, 10 D) and all on gcell lines of iterations
1 and 2. The route session now takes the wires off these nets as well. On run
23's work database, at 4 threads in a session of its own:

.. list-table::
   :header-rows: 1
   :widths: 34 14 30 22

   * - Route of run 23's first ECO pass
     - Threads
     - Violations after each iteration
     - Wire length
   * - incremental (run 23)
     - 12
     - 2,853, 164, stopped with DRT-1231
     - 631,555 um at the stop
   * - full route, the old fallback (run 23)
     - 12
     - ends at 0
     - 632,092 um
   * - incremental, cut nets taken up
     - 4
     - 3,253, 188, 115, 5, 0
     - 631,544 um

Of the 52,778 untouched nets that kept wires, 52,706 came out with the same
wire length and shape count. The full-route fallback is gone from the make rule.
The other layout's stop (``compare_tag[0]/SE``, the clean rebuild of 0ee73e4)
was on a long SE bar of the same kind, but that layout was not at hand and its
cut was not checked.

Not run
=======

No layout of these stages was routed in this run. Run 27 builds them from an
empty folder.

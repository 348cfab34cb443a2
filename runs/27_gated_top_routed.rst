===========================================================
Run 32: the gated top routed by ``make signoff`` (release 1.1)
===========================================================

One ``make -j2 signoff NUM_CORES=12`` in the project checkout, with an empty
build folder, built both levels of the release 1.1 branch to GDS and judged
them. It started at 31aaf11. The tree step's script was changed to give the
tod registers two leaves (979475d) before the top's tree step began; no stage
ahead of it reads that script, so every database is that of 979475d. A build of
31aaf11 from a clean checkout had failed the top's sign-off on the clock slew
at TT (61.54 ps at ``tod_q[21]``, 5 of 9,741 clock pins over 60 ps) and on
three figures of the record.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - partition, synthesis to its hold round and views
     - 33 min (routing 26 min)
   * - top, synthesis, floorplan and placement, beside the partition
     - 13 min (placement 11 min)
   * - top, tree step and mode repair
     - 15 min
   * - top, global route and mode repair
     - 13 min
   * - top, detailed route and final report
     - 50 min
   * - top, ECO: two passes, the second of which found nothing under its bars
     - 52 min
   * - partition sign-off, beside the top's tree step
     - 6 min
   * - top sign-off
     - 28 min
   * - whole build, to the end of the targets script
     - 3 h 18 min

Tree step
---------

The 48 tod registers lie in an L of 25 by 33 um on this placement. Split at
the median along the line between the two furthest apart, each half of 24 got
a BUFx24 at its centre, both fed from ``clkbuf_3_7_0_core_clk``. At the tree
step's estimate the halves reach their pins at 551.3 to 554.1 ps and 551.1 to
553.8 ps at SS, a mean of 552.5 ps against the mean top flop's 575.9 ps. After
mode repair, setup +0.4 ps and hold +10.0 ps in ``func_25g``.

Sign-off
--------

``ifp_port``: SIGNOFF PASS, 28 checks. ``oita_ifp``: 29 checks passed and
``record`` failed, 13 of 18 items, since ``runs/signoff.csv`` held the figures
of release 1.0.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Recorded (release 1.0.1, run 27)
     - Run 32
   * - ``synth_cells``
     - 46,232
     - 36,965
   * - ``cell_area_um2``
     - 8,082.8
     - 7,757.5
   * - ``power_mw`` (SS, ``func_25g``, bench workload, estimate)
     - 105.98
     - 55.505
   * - ``exceptions``
     - 15
     - 16
   * - ``wire_length_um``
     - 632,090
     - 616,745

The five move with the RTL and constraints of release 1.1, not with the tree
step's change: the clock gates and the learning queue's head select change the
netlist, and in ``scan_shift`` the constraints hold ``scan_en`` at the 9,734
scan flops' select pins rather than at the port, a second case analysis
statement, since OpenSTA passes no clock edge through a clock gate whose test
pin is held. The excepted endpoints stay at 124. The record was written again
from this layout with ``signoff run --record`` (d9c26cf), a run that passed 29
checks. ``make -j2 signoff NUM_CORES=12`` then ran again on the same build
folder, kept every flow stage, and judged both levels anew: SIGNOFF PASS at
the partition (28 checks) and at the top (30 checks, the record with them).

Figures of the top, from its sign-off (estimates, typical-only SRAM views):

- clock slew at TT: 34.842 ps at ``u_lookup.stage_key[10]``, 0 of 9,741 pins
  over 60 ps, in each mode; 34.953 ps on the routed layout ahead of the ECO
- tod registers: 29.4 ps before the mean register at SS, 15.1 ps at FF
  (limit 42.667 ps at 25G)
- worst setup +4.4 ps (``func_25g``, SS), worst hold +5.5 ps (FF)
- power 55.505 mW at SS in ``func_25g``: SRAM instances 0.15 to 0.48 mW each,
  the clock tree and gates 7.4 mW (``checks/power_breakdown.py``)

Own checks
----------

Flat timing, both scan shifts, the four-state check and the mux pulse test
passed. Flat timing read 25G setup +19.0 ps at SS and hold +5.5 ps at FF.
The targets script failed: 3 targets missed and 5 missing.

.. code-block:: text

   oita_ifp utilization at the floorplan         53 +- 1 %               51.9 %                                         FAIL
   oita_ifp outline height over width            1.25 +- 0.02            no database signoff/oita_ifp.toml [files] odb  MISSING
   oita_ifp routing layers                       M1-M7                   no database signoff/oita_ifp.toml [files] odb  MISSING
   oita_ifp SLVT share of cells                  <= 25 %                 no database signoff/oita_ifp.toml [files] odb  MISSING
   oita_ifp channels between hard objects        < 10 um                 no database signoff/oita_ifp.toml [files] odb  MISSING
   SLVT share of cells, four partitions and top  <= 25 %                 no database signoff/oita_ifp.toml [files] odb  MISSING
   core skew across the hierarchy, func_25g      <= 100 ps               169.5 ps (func_25g at SS)                      FAIL
   core insertion from the mux, func_25g         <= 595 ps               500.3 ps (func_25g at SS)                      PASS
   core skew across the hierarchy, func_10g      <= 100 ps               169.5 ps (func_10g at SS)                      FAIL
   rx insertion from rx_clk                      <= 350 ps               315.4 ps (func_25g at SS)                      PASS

The five missing targets read the layout's database from ``[files]`` of
``signoff/oita_ifp.toml``, which on this branch lies in the included
``signoff/oita_ifp_common.toml``. The layout picture is
``oita_ifp_gated_routed.png``.

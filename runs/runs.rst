====
Runs
====

Every run that decided something, in order. Slacks are at the slow corner in
``func_25g`` unless a record says otherwise. The top's figures rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 10 10 10 10 16

   * - Run
     - Level, stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 1
     - both, synthesis
     - de967da
     -
     -
     -
     -
     -
     - 11,759 cells (SLOTS = 6), top 44,375 cells
   * - 2
     - ifp_port, placement
     - de967da
     - +57.8
     - 0
     - not repaired
     -
     -
     - 10,972 cells, 57.6% start
   * - 3
     - oita_ifp, placement
     - de967da
     - -161.7
     - -7,966
     - not repaired
     -
     -
     - 46,602 cells, 53.1% start
   * - 4
     - ifp_port, global placement (CI checks)
     - de967da
     -
     -
     -
     -
     -
     - 1,742 supply pins unconnected, then 0

   * - 5
     - ifp_port (SLOTS = 4), GDS
     - 942ad28
     - +17.8
     - 0
     - +4.7 (fast)
     - 0
     - 0
     - 11,322 cells, 71%
   * - 6
     - ifp_port (SLOTS = 6), global route
     - ae6288f
     - +4.2
     - 0
     - +8.9 (fast)
     - 0
     -
     - 12,287 cells, 71%
   * - 7
     - oita_ifp, placement with repair
     - ae6288f
     - -43.9
     - -204
     - -6.9 (fast)
     -
     -
     - 48,840 cells after the tree
   * - 8
     - oita_ifp, global route
     - ae6288f
     - -513.4
     - -423,680
     - -73.8 (fast)
     - 0
     -
     - 7,664 um2 of cells
   * - 9
     - oita_ifp, GDS
     - ecdbfdd
     - -598.7
     - -421,354
     - -85.2 (fast)
     - 0
     - 0
     - 48,840 cells, 55%
   * - 10
     - ifp_port (SLOTS = 6), GDS
     - 004349f
     - +10.4
     - 0
     - +3.9 (fast)
     - 0
     - 0
     - 13,015 cells, 71%
   * - 11
     - ifp_port (SLOTS = 6), GDS from the tree
     - 2401d61
     - +13.5
     - 0
     - +4.1 (fast)
     - 0
     - 0
     - 13,019 cells, 71%; sign-off FAIL (slack, exceptions, record)
   * - 12
     - oita_ifp, placement with repair
     - 004349f
     - -44.4
     - -230
     -
     -
     -
     - 53.4% placed; trial global route -619.7 ps
   * - 13
     - oita_ifp, clock tree
     - 614be6c
     - +0.2
     - 0
     - +9.4
     -
     -
     - 1,194 repeaters on nets over 100 um
   * - 14
     - oita_ifp, global route
     - 614be6c
     - -198.1
     - -20,487
     - -70.2
     - 0
     -
     - 14 setup endpoints left after repair
   * - 15
     - oita_ifp, detailed route (stopped)
     - 614be6c
     -
     -
     -
     -
     - 17,936 after the first pass
     -
   * - 16
     - ifp_port, rebuild with mended constraints, routed and signed off
     - d5bd098, sign-off at af039c1
     - +14.2
     - 0
     - +5.8
     - 0
     - 0
     - 13,016 cells, 71%
   * - 17
     - oita_ifp, detailed route and GDS from the global route of run 14
     - 614be6c
     -
     -
     -
     -
     - 0 after 7 iterations
     -
   * - 18
     - oita_ifp, placement and trial global route of two floorplans (row, edges)
     - fd7c4b9
     - row -56.0, edges -28.7 (probe, global route)
     -
     - not repaired
     - 0 (6 and 3 extra rounds)
     -
     - 53.0% start, 7,139 um\ :sup:`2` of cells
   * - 19
     - oita_ifp, edges floorplan placed with the mux at the centre, trees built by script (five builds), repair in each mode
     - 7f74139
     - see the record
     -
     - see the record
     -
     -
     - +0.2 ps after placement repair
   * - 20
     - oita_ifp, tree with buffers beside their sinks, global and detailed route, ECO stage, sign-off without the function group
     - 2994a64, ECO c0505db
     - -17.4 (sign-off, after ECO; -24.2 before)
     - -114 (13 endpoints)
     - -15.4 (tod inputs, FF)
     - 0 (3 extra rounds)
     - 0 router violations
     - 8,082.5 um\ :sup:`2` of cells before the ECO
   * - 21
     - oita_ifp, ECO stage again on the routed top of run 20, then a second ECO pass on its result; full sign-off
     - 2994a64, ECO e916aa3
     - +1.0 (sign-off, second pass; -9.0 after the first)
     - 0
     - +5.4 (-4.9 after the first pass)
     - 0 (ECO routes)
     - 0 router violations, DRC deck passed
     - 8,104.8 um\ :sup:`2` of cells
   * - 22
     - oita_ifp, trees balanced at their causes, rehearsed in RVT on the placement of run 20 through detailed routing (no ECO); partition tree probes
     - 1624b39; SLVT trees 577b66e and bb7f37c; offsets 0e21976
     - -33.2 (sign-off, before ECO; +0.0 at global route)
     - -998 (63 endpoints)
     - met in sign-off; -7.0 (SS) and -12.2 (FF) flat at boundaries
     - 0 (3 extra rounds)
     - 0 router violations
     - flat core insertion 574.3 ps, skew 114.3 ps
   * - 23
     - both levels, one ``make signoff`` from a clean checkout (release candidate): partition SIGNOFF PASS; top through two ECO passes, SIGNOFF FAIL on setup, clock slew and record
     - layout e5088c3 and 8a73440, checks 70b3e40
     - -13.2 (sign-off, 2 endpoints)
     - -24.6
     - +5.7 (FF)
     - 0 (3 extra rounds)
     - 0 router violations, DRC deck passed
     - 8,080.1 um\ :sup:`2` of cells; flat core insertion 375.5 ps, skew 81.4 ps, rx 302.6 ps
   * - 24
     - oita_ifp, a third ECO pass (mux branch buffers, receive-reset hold cells, placement source, routed re-reading, wires kept across VT swaps) and a tod leaf stage on run 23's layout; ``make signoff``: SIGNOFF PASS at both levels, every own check passes
     - layout 3260556, checks b20dbdc
     - +10.4 (sign-off)
     - 0
     - +5.7 (FF); shift FF across boundaries +26.3 flat
     - 0 (ECO routes)
     - 0 router violations, DRC deck passed
     - 8,082.8 um\ :sup:`2` of cells; clock slew 49.2 ps at TT; port skew 30.5 ps
   * - 25
     - ifp_port, shift hold round and views again on run 23's layout with ``rx_rst_n`` timed for hold in shift; sign-off timing and crossings
     - 9eab4e3
     - +18.4 (sign-off)
     - 0
     - +6.2 (FF); ``rx_rst_n`` in shift +7.1 (FF)
     -
     -
     - no cell added
   * - 26
     - oita_ifp, placement at two new paths with each set of partition views; tree step and ECO sessions on run 23's layout; ECO route of run 23's first pass with the cut nets taken up
     - 79284b1, 3c8fe30, ffbf638
     - +0.6 (tree step, estimate)
     - 0
     - +7.1 (tree step, estimate)
     -
     - 0 router violations (route of run 23's first pass)
     - 631,544 um of wire (that route)
   * - 27
     - both levels, one ``make -j2 signoff`` from an empty build folder (release 1.0.1): SIGNOFF PASS at both levels, every own check passes
     - ffbf638
     - +25.3 (sign-off); flat +8.4
     - 0
     - +5.8 (FF); shift FF across boundaries +24.6 flat
     - 0 (extra rounds)
     - 0 router violations, DRC deck passed
     - 8,035.2 um\ :sup:`2` of cells; 631,388 um of wire; flat core skew 97.6 ps
   * - 28
     - oita_ifp bench, SRAM clock pin access and enable activity on the workload and rate10g (RTL, no layout)
     - fd09190
     -
     -
     -
     -
     -
     - 14 SRAM clock pins accessed in 3.6% of cycles over all; no layout run
   * - 29
     - oita_ifp, tree step of the gated RTL (placed partition, release 1.0.1 routed partition views)
     - 31a9c17
     - +1.1
     - 0
     - +10.0
     -
     -
     - first attempt 4,303 gated flops, 78 clock gates, core skew 200.7 ps; second attempt all 83 gates, 4,381 gated flops, core skew 172.1 ps, setup +0.1 ps, hold +10.0 ps; with run 30's partition balance 138.2 ps (no repair) (target 100 ps)
   * - 30
     - both levels, ``make -j2 signoff`` of release 1.0.1 again on another machine, every database equal to run 27's; power in both rates and the core skew read from it
     - ffbf638
     - +25.3 (sign-off); flat +8.4
     - 0
     - +5.8 (FF)
     - 0 (extra rounds)
     - 0 router violations, DRC deck passed
     - power at SS 105.96 mW (25G), 83.60 mW (10G); flat core skew 97.6 ps, set by ``u_port1`` and ``u_port3``
   * - 31
     - oita_ifp through placement, gated RTL with all 83 gates (partition databases equal to run 27's)
     - fa2b7bb
     - -25.6 (placement, ideal clocks)
     - -47.1
     -
     -
     -
     - 6,284.26 um\ :sup:`2` of cells at the floorplan; starting utilization 51.9%, the floorplan check fails (target 53 +- 1%)
   * - 32
     - both levels, one ``make -j2 signoff`` of the gated RTL from an empty build folder, the tod registers on two leaves: SIGNOFF PASS at the partition; at the top every check but the record, which held release 1.0.1's figures and was written again from this layout; the targets script fails
     - 979475d
     - +4.4 (sign-off); flat +19.0
     - 0
     - +5.5 (FF)
     - 0
     - 0 router violations, DRC deck passed
     - 7,757.5 um\ :sup:`2` of cells; 616,745 um of wire; clock slew 34.8 ps at TT; power 55.5 mW at SS; flat core skew 169.5 ps (target 100 ps)
   * - 33
     - both levels, sign-off, flat timing and the targets script again on run 32's layout, the script reading the top's database through its includes: SIGNOFF PASS at both levels; 21 of 24 targets met, the three missed in ``signoff/pending``
     - fea8566
     - +4.4 (sign-off)
     - 0
     - +5.5 (FF)
     - 0
     - as run 32
     - outline 1.250; M1-M7; SLVT 9.0% of the top, 12.1% of the block; channels 2.14 um; core skew 169.5 ps (target 100 ps); utilization 51.9% (53 +- 1%)

Records: ``01_first_synthesis.rst``, ``02_partition_placement.rst``,
``03_top_placement.rst``, ``04_supply_check.rst``, ``05_partition_route.rst``,
``06_partition_slots6.rst``, ``07_top_clock_tree.rst``,
``08_top_routed.rst``, ``09_partition_routed.rst``, ``10_top_rebuild.rst``,
``11_partition_signed_off.rst``, ``12_top_routed.rst``, ``13_top_floorplan.rst``,
``14_top_clock_tree.rst``, ``15_top_closure.rst``, ``16_top_eco_passes.rst``,
``17_top_tree_balance.rst``, ``18_release_layout.rst``,
``19_third_eco_pass.rst``, ``20_receive_reset_hold.rst``, ``21_rebuild.rst``,
``22_release_1_0_1.rst``, ``23_activity.rst``, ``24_gated_tree.rst``,
``25_power_and_skew_1_0_1.rst``, ``26_gated_placement.rst``,
``27_gated_top_routed.rst``, ``28_targets_pending.rst``.

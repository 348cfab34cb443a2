=========================================
Run 18: top floorplan without the column
=========================================

In the first routed top (runs 12 to 17) the meter SRAMs, the VLAN pair and the
gate list stood in one column down the middle of the die. SRAMs block M1 to M4,
and of the layers above only M6 runs west to east, so every path between the
west and east logic crossed the column on M6 or went round it. The global route
of run 12's placement needed 26 extra rounds at 6% to 24% layer use, the worst
nets ran 1.45 times their placed length, and the worst path read -619.7 ps
there against -44.4 ps at placement (run 12, probe). The map of run 14's guides
shows the crowding along both sides of the column
(``oita_ifp_run14_congestion.png``).

Two arrangements were built from the same synthesis (eb46f50, with the packed
meter timestamps) and placed with the same flow settings at 5 threads each. Both
move the VLAN pair to the west and east die edges of the band, where only the
rx and tx buses of the crossing ports pass over them on M6.

row
   One row of facing bank pairs across the middle of the band (FDB 0 and 1,
   stream filters 0 and 1, FDB 2 and 3), 16.4 um channels between the pins of
   each pair. The meter SRAMs stay at the south edge and the gate list at the
   north edge, as before.

edges
   FDB banks 0 and 1 and the gate list between the north partitions, FDB banks
   2 and 3 and the meter SRAMs between the south partitions, and each stream
   filter 20.3 um inside its VLAN bank. The band is free of hard objects from one
   stream filter to the other.

Each was judged by the flow's placement repair and by the global-route probe
(``grt_probe.tcl``: a trial global route on the placed database, timed with its
guides, before any repair at global route).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - run 12 (column)
     - row
     - edges
   * - setup after placement repair (flow)
     - -44.4 ps
     - +0.5 ps
     - +0.4 ps
   * - worst path, placement estimate (probe)
     - -44.4 ps
     - -13.7 ps
     - -1.4 ps
   * - worst path, trial global route (probe)
     - -619.7 ps
     - -56.0 ps
     - -28.7 ps
   * - extra global-route rounds
     - 26
     - 6
     - 3
   * - detour of the 20 worst nets over 20 um, mean and worst
     - about 1.45 (worst paths' nets)
     - 1.76, 4.49
     - 1.52, 3.96
   * - layer use M2 to M7
     - 6% to 24%
     - 2.8% to 21.2%
     - 1.2% to 24.2%

::

   row    [INFO GRT-0102] Start extra iteration 6/30
   edges  [INFO GRT-0102] Start extra iteration 3/30
   edges  Total  7195974  1042444  14.49%  0 / 0 / 0

The pictures (``oita_ifp_row_placed.png``, ``oita_ifp_edges_placed.png``) show
the row arrangement pushing the logic above and below the bank row, with the
pair channels nearly empty, and the edges arrangement gathering it in the middle
of the band. The guide maps (``oita_ifp_row_congestion.png``,
``oita_ifp_edges_congestion.png``; guides per track in each 0.57 um gcell, the
worst layer shown, white to red at full use) are lighter than run 14's in both,
with the edges arrangement's use spread over the band rather than along the row.

The edges arrangement is taken: it loses 27 ps from placement to global route
against 42 ps for the row and 575 ps for run 12, needs half the rounds, and its
worst nets detour less. It is the only arrangement left in ``flow/floorplan.py``
(the row variant stands in fd7c4b9). The specification's floorplan and clock-tree
sections describe it, and their review is in the design review table (R21 to
R28).

Not checked here: the candidates were not taken past the probe, and the map
counts guides against each layer's full track count, without the router's
layer adjustments or the obstruction of the SRAMs on M1 to M4, so it shows where
use gathers rather than overflow.

==========================================================
Run 24: a third ECO pass on the release-candidate layout
==========================================================

Run 23 left the top's sign-off with three failing checks on the layout of its
second ECO pass (eco2): 25G setup at -13.2 ps on 2 endpoints, clock slew of
61.1 ps at TT at the core clock mux's stage flops, and the record (power). Flat
timing also found shift hold at FF 35.3 ps short from ``rx_rst_n_3`` (27.0 ps
from ``rx_rst_n_0``) into the partitions' receive FIFO control flops. Run 24
adds a third ECO pass, the flow variant ``eco3``, on eco2's routed layout, in
``flow/scripts/eco_top_last.tcl``, which wraps the ECO session of
``eco_top.tcl`` unchanged. The first two passes kept their commands and inputs,
so their layouts are those of run 23. Every stage ran at 12 threads in the
release clone's build folder; the figures at SS in ``func_25g`` unless stated.
The top's figures rest on the typical-only SRAM views and are estimates.

The resizer's crash
===================

The third pass of run 23 crashed on the first master swap of its 25G round.
Under ``gdb`` the faulting net was ``clknet_leaf_150_core_clk``, the clock net
of the flop that the VT swap had picked, and the fault lay in the global
router's net map (``GlobalRouter::addDirtyNet``), which had no entry for it.
With the flops held from the resizer, the first buffer move crashed the same
way in ``GlobalRouter::getPinGridPositions``. The cause is in the repair
command of this OpenROAD release (26Q2):

.. code-block:: text

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

On a design whose every net is routed, ``repair_timing`` follows the nets it
changes through the global router's incremental mode, and that mode's net map
lacked nets of the routed database. On eco2's layout the 10G and shift rounds
changed nothing, so the 25G round met a fully routed design. The first two
passes always had unrouted nets of their own by then and repaired with the
placement source. Setting the source to placement by hand did not help, since
the command sets it again; the third pass makes the routed test false for the
length of each repair. A probe of the 25G round so run repaired setup to
+5.3 ps by its own estimate with 7 VT swaps and did not crash.

Steps of the third pass
=======================

- The mux's PLL branches. The tree step's branch from each PLL port buffer has
  one BUFx24 in its 165 um and leaves its last 84 um to the mux's stage and
  enable flops and its gate. The first round puts a second BUFx24 halfway along
  that net in both branches, which moves all three loads, so that both PLL
  clocks keep one path each.
- Receive resets. The partition's constraints take no hold check from
  ``rx_rst_n``, so its timing view has none, and the top's repair cannot see
  the shift hold that flat timing finds past the partition pin. Each
  ``rx_rst_n_P`` gets an HB4xp67 and an HB3xp67 ahead of its partition pin,
  about 60 ps at FF and 120 ps at SS by the library's tables at their smallest
  load. A first try at a ``set_min_delay`` to the partition pin found no path to
  constrain (``report_checks`` returned none), so the cells are placed by the
  script.
- Setup margin and the routed wires. The attempts below set the rest.

Attempts on the 25G setup miss
==============================

Each attempt is the whole eco3 stage from eco2's layout; sign-off's slack group
was run alone on its result (``signoff run --only slack`` with its own output
folder).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - the pass's own reading
     - sign-off
   * - 24a
     - placement source, 5 ps of margin
     - +5.3 ps (7 VT swaps)
     - -10.8 ps, 2 endpoints (``_80428_`` to ``prepared_op[1]``)
   * - 24b
     - 25 ps of margin
     - +25.1 ps (13 sized up, 77 VT swaps, 1 buffer)
     - -18.2 ps, 11 endpoints (``ereq_learn[2]`` to the learn queue's ``entry_index[6]``)
   * - 24c
     - after each setup repair the nets that kept their pins take the routed
       parasitics again, and the repair runs again, up to three times
     - +25.1 ps estimated, then -1.2, +16.3 and +17.1 ps on the routed wires
     - -6.0 ps, 8 endpoints (the same path)
   * - 24d
     - nets changed only by VT swaps in place keep their wires
     - +25.1 ps estimated, then -1.2, +16.3 and +17.1 ps on the routed wires; 305 nets kept their wires
     - +10.4 ps

In 24b and 24c the worst path ends at a NAND2 at the far end of a routed
57-load net (``net16345``, 120 um, driven by a BUFx16f), which sign-off timed
at 130 to 140 ps from its driver's output to the NAND2's. The flow's own
extraction of 24c's layout read the same -5.95 ps as sign-off, so the gap lies
between the pass's reading and the routed result, not in the extraction: a VT
swap of one NAND2 on that net had put the net on the ECO route's list, and its
new route reached the far NAND2 23 ps later than the old one had. The kit's R,
L and SL cells draw the same size and pin shapes (all 212 cell families in the
kit's LEF were compared), so 24d keeps the wires of a net whose only changes
are VT swaps of cells that stayed in place.

Result
======

The stage as committed (attempt 24d, scripts of 3260556) logged, over its three
rounds and its route session:

.. code-block:: text

   core_hi_clk: the mux's 3 loads, 84 um from their driver, get a buffer halfway
   core_lo_clk: the mux's 3 loads, 84 um from their driver, get a buffer halfway
   4 receive resets get two hold cells ahead of their partition pins
   after func_10g: setup 214.2 ps, hold 5.7 ps
   after scan_shift: setup 292.9 ps, hold 5.7 ps
   before func_25g: setup -13.2 ps, hold 5.7 ps
   routed wires again, pass 1, func_25g: setup -1.2 ps, hold 1.2 ps
   routed wires again, pass 2, func_25g: setup 16.3 ps, hold 1.2 ps
   routed wires again, pass 3, func_25g: setup 17.1 ps, hold 1.2 ps
   104 cells added or resized, 371 nets to route again
   after func_25g: setup 17.1 ps, hold 5.7 ps
   305 nets keep their wires, changed only by VT swaps in place
   82 nets touched, 68 of them still wired before this session

The 25G round resized 100 cells (14 sized up, 86 VT swaps) and inserted 2
buffers over its three repairs. The incremental ECO route ended with 0
violations, with no DRT-1231.

Sign-off of that layout with ``--record`` (its own output folder) passed 28
checks and failed one item: the tod registers' port skew, ``tod_q[1]`` 42.68 ps
after the mean register at SS in 25G against 42.667 ps. A trial in one session
on the third pass's layout and parasitics timed the tod registers' leaf, a
BUFx24 driving the 48 registers, at 69.2 ps at SS in RVT, 55.9 ps in LVT and
48.4 ps in SLVT; sign-off had found 22.6 ps of hold at SS on the paths that
the tod registers launch. The stage ``oita_ifp.eco4``
(``flow/scripts/eco_top_tod.tcl``) gives the leaf its LVT twin on the third
pass's routed layout and keeps every wire, since the twins draw the same pins.
The record run's figures were committed as ``runs/signoff.csv``.

``make signoff NUM_CORES=12`` then ran at 3260556 in the release clone, keeping
every layout stage up to eco3 and running eco4 and every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +18.4 ps, hold +6.2 ps)
   * - top sign-off
     - SIGNOFF PASS, 30 checks: setup +10.4 ps (25G, SS), hold +5.7 ps (FF),
       clock slew 49.2 ps at TT, port skew 30.5 ps (tod registers, SS),
       power 106.0 mW, IR drop 0.80%, 8,082.8 um\ :sup:`2` of cells,
       632,090 um of wire
   * - flat timing
     - pass in every mode and corner: setup +10.4 ps (25G, SS), hold +5.7 ps
       (FF); shift hold at FF across the boundaries +26.3 ps; core insertion
       375.5 ps, core skew 81.5 ps, rx insertion 302.6 ps, rx skew 19.7 ps,
       shift pin offsets 5.7 ps (SS) and 12.2 ps (FF)
   * - targets script
     - TARGETS PASS, 24 targets (SLVT 15.4% partition, 7.5% top)
   * - scan shift, both levels; four-state; mux pulse
     - pass

Its pending list then held only ``flat_timing``, which this run showed met, so
the list was emptied (b20dbdc), and the sign-off steps ran once more at that
commit for the release (below).

Release run
===========

At b20dbdc, ``make signoff NUM_CORES=12`` in the release clone kept every layout
stage and the scan shift, four-state and mux pulse steps, and ran both sign-offs,
flat timing and the targets script again: SIGNOFF PASS at the partition with 28
checks and at the top with 30, flat timing and TARGETS PASS, with the figures
above. ``signoff run --release`` then ran on each level with an output folder of
its own. The partition passed with the release bars (28 checks). The top's first
release run was started beside the partition's and beside ``make signoff`` while
the latter was running the partition's sign-off again, which empties the
partition's report folder; it failed ``levels`` (no run of the partition's own
had judged its GDS) and ``record`` (power 92.5 mW without the four partitions'
3.38 mW each). Run again alone after ``make signoff`` had finished, the top's
release run gave SIGNOFF PASS with 30 checks and the release bars met.
``make handoff`` then built all 34 hand-off views from this layout (HANDOFF
PASS), and ``make pin-order`` regenerated tables equal to the committed ones.

Figures of the top rest on the typical-only SRAM views and are estimates. The
layout picture ``oita_ifp_routed.png`` shows the eco4 layout.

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
     - RESULT_24D_OWN
     - RESULT_24D_SIGNOFF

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

RESULTS_SECTION

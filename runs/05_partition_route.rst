=====================================
Run 5: partition to GDS (SLOTS = 4)
=====================================

``ifp_port`` went through the clock tree, routing and fill to GDS with the
RTL of the first synthesis (``SLOTS`` = 4). Timing is the flow's own, func_25g
with the scan pins free, estimated per corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Cells
     - Utilization
     - Other
   * - placement
     - +33.0 / +160.7
     - -57.0 / -58.7 (ideal clocks)
     - 8,749
     - 59%
     -
   * - clock tree
     - +8.9 / +152.2
     - +27.4 / +9.9
     - 11,135
     - 71%
     - core insertion 273 ps, rx 188 ps
   * - global route
     - +2.2 / +152.3
     - +29.1 / +9.5
     - 11,322
     - 71%
     - overflow 0
   * - detailed route
     - +17.8 / +151.7
     - +27.0 / +4.7
     - 11,322
     - 71%
     - 0 DRC after 9 iterations, 55 minutes

The first tree used a 15 ps hold margin with plain buffers only. Hold repair
added 3,900 buffers (74% utilization) and setup fell to -186 ps on the scan
enable tree against the rx crossing bound. With a 10 ps margin and the HB delay
cells allowed for hold, repair needed about 1,570 buffers (+9% area).

A full sign-off run was started on this layout and stopped after gatesim. Its
``rtl`` check failed because ``SLOTS`` had meanwhile become 6, so its figures do
not carry over. It also showed:

* setup at -233 ps (25G) and -510 ps (10G) from ``scan_in[0]``, the receive
  chain's input, which was timed on core_clk. It is now timed on rx_clk.
* scan-shift hold at -65 ps on 268 endpoints and removal at -178 ps on
  ``rx_rst_n``, from the 40 ps source-latency window on rx_clk. A hold ECO round
  on the routed database (``eco_port_hold.tcl``) sees only 9 to 15 of them in
  its own session, so it under-fixes. The cause is not found yet.
* 1,513 crossings with no entry in the configuration, and one entry that names
  ``u_rx_fifo.entries``, which the netlist calls ``g_entry[*].stored_*``.
* gatesim failing on an assertion in the top's RTL that fires before reset.

The layout was rebuilt at ``SLOTS`` = 6 (run 6), and the fixes above go in there.

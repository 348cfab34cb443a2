======================================
Run 6: partition rebuild at SLOTS = 6
======================================

The partition was rebuilt from synthesis with ``SLOTS`` = 6, the receive chain's
scan pins on rx_clk and the 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow / fast (ps)
     - Hold WNS slow / fast (ps)
     - Cells
     - Utilization
     - Other
   * - placement
     - +58.4 / +173.3
     - -8.9 / -10.7 (ideal clocks)
     - 9,505
     - 59%
     - synthesis 9,251 cells, die 53.1 x 66.4 um
   * - clock tree
     - -1.0 / +143.7
     - +34.2 / +8.9
     - 12,144
     - 70%
     - core insertion 279 ps, rx 193 ps
   * - global route
     - +4.2 / +141.6
     - +35.8 / +8.9
     - 12,287
     - 71%
     - overflow 0, 143 hold buffers

The one endpoint at -1.0 ps after the tree was mended at global route. Detailed
routing, the hold ECO round, GDS and the three timing views were still running
when this record was written, and no sign-off run has been made on this layout.

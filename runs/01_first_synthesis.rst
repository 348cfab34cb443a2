=====================================
Run 1: first synthesis and SLOTS
=====================================

Both levels were synthesized in the flow at the slow corner with RVT, LVT and
SLVT, an empty adder map, ``-noabc`` and scan-ready flops (DFFHQx4 barred). The
partition was run once for each value of ``SLOTS``.

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flops
   * - 3
     - 10,350
     - 3,114
   * - 4
     - 10,721
     - 3,277
   * - 5
     - 11,346
     - 3,473
   * - 6
     - 11,759
     - 3,636

No value comes within 15% of the planned 21,000. By the sizing rule ``SLOTS`` is
6, the nearest, and the specification's partition size was corrected to 12,000.
The top's own logic came to 44,375 cells with 9,362 flops against 16,000 planned.
Its largest units are the FDB (about 14,600 cells, of which the learning queue
is 3,448 and the maintenance engine 3,973), the lookup engine (about 9,000) and
the meter unit (about 9,600). That is recorded as an open item and the top is
not cut. Register storage dominates both levels, since ASAP7 has no enable flop
and every held register costs a mux.

=================================
Run 9: top routed to GDS
=================================

The top of runs 7 and 8 went through detailed routing, fill and GDS. Detailed
routing needed 30 minutes for its first pass and 50 for its second on a loaded
machine, and ended with 0 violations. It was built against timing views written
from the partition's clock-tree database at ``SLOTS`` = 4, with the partition's
old outline, so it must be rebuilt once the routed ``SLOTS`` = 6 views exist.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Clock tree
     - Global route
     - Routed, extracted
   * - slow setup WNS / TNS
     - -2.3 / -2.3
     - -513.4 / -423,680
     - -598.7 / -421,354 (2,357 endpoints)
   * - slow hold WNS
     - +23.4
     - -35.4
     - -50.8
   * - fast hold WNS / TNS
     - +10.0
     - -73.8 / -8,734
     - -85.2 / -7,334 (406 endpoints)
   * - top flops from the mux, min / mean / max
     - 455 / 481 / 549
     -
     - 431 / 464 / 586
   * - skew among the top's flops
     - 95
     -
     - 155

Setup collapsed between the clock tree and global routing because the
incremental repair at global route was skipped to save time
(``SKIP_INCREMENTAL_REPAIR=1``), while the router detoured nets around a hot
spot south of the central column, where the response buses meet, and the FDB
lookup nets already spanned 49 to 160 um. The worst path ends in the FDB lookup
lane of port 3. The next run keeps the repair at global route and spreads that
region at placement. Every top flop stays within 595 ps of the mux, but with the
partition's own 185 to 229 ps inside, the flat core skew is about 210 ps against
100 ps.

A full sign-off run was started on this layout. While it was still running it
showed lock, placement, design, bench and coverage passing; grid failing on 40
unconnected supply pins of the fixed clock-mux cells; lvs failing because the
partition was an empty cell in the GDS; and most timing and logic checks stopped
for want of the partition's typical view. No verdict was read. The flow's own
final report printed a worst IR drop of 46%, which was not looked into.

======================================
Runs 7 and 8: top clock tree and route
======================================

The top was placed again with the flow's scan-enable bound at the shift budget,
the five unconstrained endpoints bounded, scan stitched after global placement
and setup repaired. It was built against the placed partition's timing view
(``SLOTS`` = 4), not the routed one.

::

   FIG 3_place slow max wns -43.9 tns -204.3 failing 15
   FIG 3_place fast min wns -6.9 tns -249.4 failing 86
   FIG 4_cts slow max wns -2.3 tns -2.3 failing 1
   FIG 4_cts slow core_hi_clk top flops n 9358 min 577.3 mean 603.9 max 671.9
   FIG 4_cts slow u_port0 core_clk 393.1 rx_clk 48.9
   FIG 5_1_grt slow max wns -513.4 tns -423680.2 failing 2469
   FIG 5_1_grt fast min wns -73.8 tns -8734.3 failing 518

After placement the worst path (the meter's committed-token stage) was 0.9 ps
past the -43 ps aim. After the clock tree setup was met but for one endpoint,
while the top's flops sat 578 to 672 ps from the clock pin (mean 604), against at
most 595 ps, so the tree is about 10 ps to 80 ps too slow and its spread of
95 ps leaves no room for the partitions. The SRAM clock pins came 531 to 619 ps
after the pin, not 60 ps ahead of the flops as planned. In shift, each
partition's rx_clk pin came 12 to 25 ps from its core_clk pin at the slow corner,
inside the 30 ps match.

Global routing met the capacity of every layer, but its parasitics put setup at
-513 ps on 2,469 endpoints and fast-corner hold at -74 ps, so the wires that the
placement estimate assumed were far shorter than the routes. Detailed routing
was started on that database and had 19,055 markers in its second iteration when
this record was written. No sign-off run was made on the top.

The next run should read the routed partition's views, balance the tree to the
595 ps limit with the SRAM clock pins hung ahead of the flops, and repair setup
at global route before detailed routing.

================================
Run 2: partition placement
================================

``ifp_port`` was placed on a core of 51.8 x 64.8 um (57.6% at the start, aspect
1.25) with the MAC pins on the west edge, the queue-manager pins on the east and
the lookup buses and ``core_clk`` on the south. Scan flops were swapped in after
the floorplan.

::

   paths              worst ps     total ps  failing
   core_clk               51.1          0.0        0
   rx_clk                260.9          0.0        0
   scan_en               -55.2     -61189.3     2674

The core paths met timing with 51 ps to spare. ``scan_en`` failed on 2,674
endpoints because the flow's SDC bounded it at one core period, although it only
changes with the clocks stopped in shift. The flow's own mode now bounds it by
the shift budget, and the sign-off modes keep it under case analysis. The next
placement (SLOTS = 6, scan stitched) gave +33.0 ps on ``core_clk`` and +50.7 ps
on ``scan_en``. Hold was not repaired at this stage.

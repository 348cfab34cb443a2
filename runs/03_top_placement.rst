==========================
Run 3: top placement
==========================

``oita_ifp`` was placed on a core of 240.2 x 300.2 um (53.1% at the start) with
the placed partition's abstract in the four corners and the twelve SRAMs along
the middle band and the central column. Global placement took 32 minutes.

::

   paths              worst ps     total ps  failing
   core_hi_clk          -161.7      -7965.7      361
   scan_en              -312.2   -1315609.7     8880

   u_meter -> u_meter         60   -161.7  u_meter.s0_gen
   u_lookup -> u_lookup      219    -85.4  u_lookup.u_fdb.u_maintenance.write_match[1]
   top -> u_lookup            78    -43.1  u_lookup.u_fdb.u_learn_queue.entry_index[67]

Before repair the top missed the -43 ps aim by 119 ps. The worst paths were the
meter's forwarding select into its first stage (about 15 cells) and the FDB
maintenance engine's 51-bit compare. ``repair_timing`` spent itself on the
8,880 scan-enable pins first and stopped at -198 ps. In a scratch run with
``scan_en`` excluded, repair closed every core path (+0.03 ps, 185 resizes, 14
buffers), so the flow's scan-enable bound was changed as in run 2. Five endpoints
were unconstrained: the mux's first synchronizer stage and the four partitions'
``rx_rst_n`` pins, whose bound the abstract drops. These go to the top's
constraints before the clock tree.

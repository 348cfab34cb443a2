=================================
Run 19: the top's clock trees
=================================

The tree of runs 13 to 17 was the flow's tree builder alone, BUFx24 at every
level, with the partitions on its macro tree and padded afterwards. It put the
top's flops up to 696.8 ps after the mux output and the two levels 224.2 ps
apart (run 17, flat timing). This run builds the trees as a design on the edges
placement of run 18 (``flow/scripts/cts_top_setup.tcl``, ``cts_top_repair.tcl``
and ``clock_branch.tcl``) and measures them by sink class after the tree step,
at the placement estimate, SS, ``func_25g``. Five builds were made, each changing
one thing that the previous one showed.

Builds
======

a, mux at the south edge, BUFx12f chains every 50 um
   The tree builder now takes the top's flops alone, and the partitions get
   chains of their own from the mux output. A chain stage took about 55 ps, so
   the north partitions' pins came about 350 ps after the mux output. With the
   partitions' own 259 ps their flops would sit near 610 ps, over the 595 ps
   limit. (A first attempt hung the branch root on a net that the tree builder
   had rebuilt, and read 732 ps; the script now finds the mux output by its pin.)

b, the same with BUFx24 every 80 um
   A stage took about 70 ps (buffer 50 ps, wire 18 to 23 ps), so the pins still
   came 280 ps after the mux output (538 ps from the port). Balancing the top's
   flops to the partitions would have put everything near 640 ps. The mux was
   moved to the die centre, about 170 um from each partition pin, with matched
   chains from the PLL pins.

c, mux at the centre, one root for the core and scan chains
   The branch root drove about 900 um of wire, since the rx test muxes' scan
   inputs hung on it too, and its output slew was 141 ps. The pins came 305 to
   344 ps after the mux output, and the balanced flops 600 ps after it.

d, mux at the centre, a second root for the scan chains, 100 um core stages
   Each partition chain has one BUFx24 in its 170 um. The partition pins came
   within 3 ps of each other, but in shift the ``rx_clk`` pins came 96 to 116 ps
   after the ``core_clk`` pins, since the rx test mux is a stage that the core
   path lacks.

e, scan taps at the net that drives each ``core_clk`` pin
   Each rx test mux takes scan_clk from the last buffer of its partition's
   chain, and the ``core_clk`` pin is padded (one BUFx2) until the ``rx_clk``
   pin is no later than it in shift. The MAC clock chains take one stage every
   150 um.

::

   u_port0 rx_clk 10.1 ps after core_clk in shift, 1 delay cells
   Register tree: mean top flop 572.7 ps, target 785.6 ps, 8.3 ps short, 9 delay cells
   u_port0 core_clk 8.6 ps short of 526.0 ps, inner latency 259.6 ps, 0 delay cells
   u_port0 scan_clk at rx_clk -10.1 ps ahead of core_clk, 0 delay cells

Arrivals by sink class
======================

From the core mux output, which the PLL clocks reach 252.7 ps (d) and 246.2 ps
(e) after their ports, at SS in ``func_25g``, placement estimate. Partition flops
are the pin's arrival plus the 259.6 ps of the partition's slow view.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Sinks
     - Build d
     - Build e
     - Run 17, routed (flat)
     - Target
   * - top flops, 1st to 99th percentile
     - 455 to 540 ps
     - 524 to 608 ps
     -
     -
   * - top flops, latest
     - 592 ps
     - 660 ps
     - 696.8 ps
     - at most 595 ps
   * - partition ``core_clk`` pins
     - 192 to 195 ps
     - 269 to 273 ps
     -
     -
   * - partition flops
     - 452 to 455 ps
     - 529 to 533 ps
     -
     -
   * - SRAM clock pins
     - 422 to 509 ps
     - 491 to 577 ps
     -
     - about 60 ps ahead of the top flops
   * - core skew, every core flop of both levels
     - 140 ps (88 ps to the 99th percentile)
     - 132 ps (80 ps to the 99th percentile)
     - 224.2 ps
     - at most 100 ps
   * - rx flops of ``u_port1`` and ``u_port2``, from ``rx_clk_P``
     - 384 and 386 ps
     - 383 and 391 ps
     - 370.1 ps
     - at most 350 ps
   * - rx flops of ``u_port0`` and ``u_port3``
     - 230 ps
     - 230 ps
     -
     - at most 350 ps
   * - ``scan_shift``, ``rx_clk`` pin after ``core_clk`` pin
     - 96 to 116 ps
     - 7 to 10 ps
     - 87.8 ps
     - within 30 ps

What it showed
==============

The partition chains match within 4 ps, and the register tree, padded at its
root, meets the partitions' flops. The mux at the centre took the partitions'
flops from about 610 ps (build a) to 452 ps after the mux output (build d).

Build e closed the shift pin match (7 to 10 ps, against 96 to 116 ps in build
d), since both pins now share the path to the last buffer of the partition's
chain. The BUFx2 that it adds ahead of each ``core_clk`` pin moved the balance
point 77 ps later, so the top's flops now spread from 524 to 608 ps between the
1st and 99th percentiles, and 1% of them are over the limit.

The latest top flops (23 in build d, ``sreq_*`` and ``ersp_*`` beside
``u_port0``'s lookup pins) hang on a leaf buffer that legalization moved 28 um
west into the strip. They come about 100 ps after the median top flop and alone
set the worst insertion and most of the skew.

The MAC clocks of ``u_port1`` and ``u_port2`` cross about 205 um and reach the
partition pins 208 to 217 ps after their ports in either chain, 32 to 41 ps more
than the 176 ps that the partitions' own 174 ps leave (R24). Fewer, longer
stages gained nothing, so the wire is the limit at the placement estimate's
M5 resistance.

Next build of the tree
======================

- Clock buffers that legalization moves more than 10 um from their sinks are
  put back beside them, with room made for them, before the tree is timed.
- The ``core_clk`` pad for the shift match is taken as a smaller step than a
  BUFx2, or the tap moves one stage earlier on the rx side only, to win back
  part of the 77 ps.
- The MAC clock chains of ``u_port1`` and ``u_port2`` run on M6 and M7, whose
  resistance is a third lower, and the two clock pins move to the ends of
  their ranges nearest their partitions.

Per-mode repair after the tree
==============================

After the tree of build d the flow's own repair left setup at +0.04 ps and hold
at -31.8 ps in its mode. The per-mode sessions (``flow/scripts/mode_repair.tcl``,
one mode each, the committed constraints with that mode selected) then repaired
25G, 10G and shift in turn and timed every mode again:

::

   before func_25g: setup 0.0 ps, tns 0 ps, hold -34.5 ps
   after func_25g: setup -0.1 ps, tns -0 ps, hold -7.4 ps
   before func_10g: setup 80.8 ps, tns 0 ps, hold -7.7 ps
   after func_10g: setup 62.6 ps, tns 0 ps, hold 10.0 ps
   before scan_shift: setup 287.8 ps, tns 0 ps, hold -195.7 ps
   after scan_shift: setup 287.8 ps, tns 0 ps, hold 10.0 ps
   before func_25g: setup -137.7 ps, tns -2621 ps, hold 10.0 ps
   before func_10g: setup 62.6 ps, tns 0 ps, hold 10.0 ps
   before scan_shift: setup 287.8 ps, tns 0 ps, hold 10.0 ps

Shift hold (-195.7 ps at ``core_rst_n`` into its synchronizer's set pin, six
endpoints in all) was repaired with ten buffers. But hold repaired after 25G, in
modes where setup has room, put three HB4 cells (about 400 ps at SS) on the
``tod`` inputs, and 25G then missed setup there by 137.7 ps. The Makefile now
repairs 10G, then shift, then 25G, and times all three again.

On build e that order gave the same conflict from the other side:

::

   after func_10g: setup 55.6 ps, tns 0 ps, hold 10.0 ps
   after scan_shift: setup 287.8 ps, tns 0 ps, hold 10.0 ps
   before func_25g: setup -144.8 ps, tns -2823 ps, hold 10.0 ps
   after func_25g: setup 0.0 ps, tns 0 ps, hold -30.8 ps
   before func_10g: setup 80.8 ps, tns 0 ps, hold -31.0 ps
   before scan_shift: setup 287.8 ps, tns 0 ps, hold -26.2 ps

25G recovered its setup by undoing part of the hold delay, and every mode then
missed hold by 26 to 31 ps. The cause is in the tree: at FF in ``func_10g`` the ``tod_q`` flops are
clocked 108 ps after the register that the port budget refers to, because one
of their tree buffers (``clkbuf_6_59_0``) drives a long wire and takes 72.7 ps,
so their inputs need that much hold delay in every mode, and at 25G the budget
of 427 ps leaves no room for it. The same long leaves make the late flops of the
table above. Placing the tree's buffers beside their sinks is therefore the first
change of the next build.

::

   core_register_delay_813597/Y (BUFx2_ASAP7_75t_R)   254.0 ... clkbuf_4_14_0_core_clk/Y   403.1
   clkbuf_6_59_0_core_clk/Y (BUFx12f_ASAP7_75t_R)  slew 27.8  delay 72.7   475.7
   tod_q[12]$_DFF_P_/CLK                                                    501.4
   u_meter.s4_ebs[15]$_DFF_P_/CLK (reference of the port budget)            393.3

Not done in this run: global and detailed routing of this tree, and any
sign-off or flat timing on it. Every figure here rests on the placement
estimate and the typical-only SRAM views, and is an estimate.

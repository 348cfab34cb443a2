=================================================
Run 21: the ECO stage in two passes on the top
=================================================

Run 21 starts from the routed top of run 20 (``base/6_final``, layout scripts of
2994a64) and runs the ECO stage again with the fixes that run 20's sign-off asked
for, then a second pass on the first pass's routed result. Figures are SS unless
stated, and rest on the typical-only SRAM views, so they are estimates.

Causes found in run 20
======================

- The ``tod_q`` registers' leaf net was made by the ECO and is absent from the
  routed source's parasitics, so the ECO timed it with no wire: their clock pins
  read 815.6 ps in the ECO and 847.3 ps in sign-off. That hid the last 17.4 ps
  of setup at 25G (``tod_q`` to ``u_gate.due``) and part of the ``tod`` hold.
  With the wire capacitance that placement estimates for the net, the ECO reads
  828.6 ps.
- The constraints pick each port budget's reference register nearest the mean
  at both corners at once when both are loaded, and sign-off picks it one corner
  a session. On the ECO layout of run 20 sign-off's register launches the
  ``tod`` ports up to 7.0 ps earlier, and hold repair had only 5 ps of margin.
- The BUFx12f ``tod`` leaf gave 61.5 ps of clock slew at TT (limit 60 ps), and
  six BUFx2 scan input buffers reached 432 ps of slew, since both rates hold
  ``scan_in`` constant and the resizer skips such nets.
- RTL comparison: synthesis merged ``u_meter.s1_timestamp_pick[1]`` into
  ``u_meter.s1_match[1]`` and ``s1_committed_pick[4]`` into ``s1_match[4]``
  (each pair stores the same value), so the comparison, which pairs registers by
  name, had no partner for the two RTL registers and could not prove the 56
  registers that read them.
- Flat timing counted 2,332 receive registers of the partitions among the core
  registers: ``all_registers -clock`` follows the clock network without the case
  analysis (in ``func_25g`` it lists all 24,525 registers for ``core_hi_clk``,
  ``core_lo_clk`` and ``scan_clk`` alike). Those registers get no core clock
  edge, and the insertion and skew figures of run 20 did not include them;
  the record of run 20 said otherwise, which was wrong.

Changes
=======

- ``flow/scripts/eco_top.tcl`` (32a8775 and later): each net that the ECO made
  or changed and that the routed source does not annotate gets its estimated
  wire capacitance; the ports' minimum input delay is lowered by the most that
  sign-off's reference register launches earlier; setup repair takes 5 ps of
  margin; the ``tod`` leaf is a BUFx24 and the scan input buffers BUFx6f
  (868be6f); a net still over 300 ps of slew after ``repair_design`` gets a
  second driver for the far half of its loads.
- Makefile: a second ECO pass (flow variant ``eco2``) starts from the first
  pass's routed layout, whose parasitics then cover the nets the first pass
  made. The sign-off configuration and the scan shift check read ``eco2``.
- ``rtl/ifp_meter_unit.sv`` (4e80114): the two picks that equal match flags are
  read from ``s1_match``; the netlists already built have this form. The
  function group (design, bench, coverage, mutants) passes on the new RTL with
  the same seven surviving mutants.
- ``checks/flat_timing.tcl`` (b8cdde3): the core registers are those that no rx
  clock reaches; the port-register clock arrival figures are back, found from
  the timed paths at the ports. A planted fault that holds one top leaf buffer
  at 0 (``tests/cases/checks/flat_timing/core_leaf_held.tcl``) still fails
  with 18 register clock pins without a ``core_hi_clk`` edge.

First pass
==========

::

   before func_10g: setup 127.8 ps, hold -50.4 ps
   48 tod register clock pins on a leaf fed by clkbuf_6_58_0_core_clk, 6.2 ps from the target
   estimated func_10g: setup 127.8 ps, hold -50.9 ps
   core_lo_clk ports: sign-off's reference register up to 1.7 ps earlier
   139 cells added or resized, 259 nets to route again
   after func_10g: setup 127.8 ps, hold 5.0 ps
   before scan_shift: setup 284.1 ps, hold -5.4 ps
   estimated scan_shift: setup 284.1 ps, hold -52.5 ps
   scan_clk ports: sign-off's reference register up to 6.9 ps earlier
   8 cells added or resized, 16 nets to route again
   after scan_shift: setup 284.1 ps, hold 5.1 ps
   before func_25g: setup -54.2 ps, hold -6.3 ps
   estimated func_25g: setup -83.1 ps, hold -6.3 ps
   core_hi_clk ports: sign-off's reference register up to 7.0 ps earlier
   85 cells added or resized, 251 nets to route again
   after func_25g: setup 5.0 ps, hold 5.1 ps
   501 nets touched, 365 of them still wired before this session

In this pass the estimate was also added to nets that the routed source
annotates, which counts their wire twice; the scan_shift line above (-5.4 to
-52.5 ps) shows it. The script now leaves annotated nets as they are. The route
session ended with no violation.

``signoff run signoff/oita_ifp.toml --record`` on this layout, every group:

::

   OPEN  electrical   10 of 19 items passed
           fail slew/func_25g/SS: 4 pins over; worst place12622/A 0.3377 ns (at most 0.32)
           fail slew/func_25g/FF: 27 pins over; worst _74635_/B 0.3421 ns (at most 0.32)
   OPEN  slack        68 of 72 items passed
           fail setup/func_25g/SS: -0.008977 ns (at least 0), tod_q[1]$_DFF_P_/QN to u_gate.due[4]$_DFF_P_/D; 7 of 21145 endpoints miss
           fail hold/func_25g/FF: -0.004923 ns (at least 0), u_config.gate_base_time[149]$_SDFFE_PN0P_/QN to tod_q[5]$_DFF_P_/SI; 6 of 21138 endpoints miss
   FAIL  clocks       15 of 16 items passed
           fail pending/slew/*: nothing fails under the pending row oita_ifp:clocks:slew/*: remove the row
   FAIL  rtl          7 of 8 items passed
           fail pending/registers: nothing fails under the pending row oita_ifp:rtl:registers: remove the row
   FAIL  levels       0 of 1 items passed
           fail ifp_port: build/signoff/ifp_port/report.json says PASS, but changed since: rtl/ifp_meter_unit.sv
   SIGNOFF FAIL oita_ifp (not signed off): 24 passed; failed: rtl, clocks, levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The BUFx24 leaf met the clock slew limit and the RTL comparison proved every
register (20 of 32,211 compare points rest on 20,000 random cycles, as the
check notes), so both pending rows were removed. The partition's report
predates the meter change, which the partition does not contain, so the
partition was signed off again on the same layout (below). Setup went from
-17.4 ps on 13 endpoints to -9.0 ps on 7, still ``tod_q`` to ``u_gate.due``,
and the ``tod`` input hold was met; what stayed short of hold at FF is the scan
path into ``tod_q[5]`` (-4.9 ps), and slew stayed over on 4 pins at SS and 27 at
FF (the BUFx24 with 70 loads). The ECO's own last figures for this layout were
+5.0 ps of setup and +5.1 ps of hold, so its estimate of the nets it made was
still about 14 ps and 10 ps short of the routed result.

Second pass
===========

The second pass (flow variant ``eco2``, scripts of e916aa3) ran the same three
sessions on the first pass's routed layout, with its extracted parasitics:

::

   before func_10g: setup 129.3 ps, hold -4.9 ps
   the tod registers have their leaf already
   core_lo_clk ports: sign-off's reference register up to 6.6 ps earlier
   3 nets over 300 ps of slew got a second driver
   53 cells added or resized, 107 nets to route again
   after func_10g: setup 129.3 ps, hold 5.1 ps
   before scan_shift: setup 284.1 ps, hold 5.1 ps
   51 of 108 nets made or changed by the ECO have no routed wire and get their estimated wire capacitance
   0 cells added or resized, 0 nets to route again
   after scan_shift: setup 284.1 ps, hold 5.1 ps
   before func_25g: setup -9.0 ps, hold 5.1 ps
   core_hi_clk ports: sign-off's reference register up to 6.6 ps earlier
   10 cells added or resized, 44 nets to route again
   after func_25g: setup 5.2 ps, hold 5.1 ps
   151 nets touched, 100 of them still wired before this session

Its starting figures (-9.0 ps setup, -4.9 ps hold) are those that sign-off had
found on the first pass, so the parasitics of the routed source now covered
every net. The route session took 51 min on 12 threads (peak 30.8 GB) and
ended clean after four passes (640, 58, 41, 0). The first session's ending
copy of the source's constraints failed because a pass keeps ``6_1_fill.sdc``
and no ``6_final.sdc``; the copy was made by hand from the first pass, the
report and GDS steps run, and the script fixed (e916aa3).

Sign-off
========

The partition was signed off again first, on its unchanged layout of run 16,
because its report named the meter unit's file among its inputs:
``signoff run signoff/ifp_port.toml --record`` gave ``SIGNOFF PASS ifp_port:
27 passed``. Then ``signoff run signoff/oita_ifp.toml --record`` on the second
pass, every group:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        72 of 72 items passed
   PASS  clocks       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=101.83 period_ns=0.85333 setup_slack_ns=0.000982 hold_slack_ns=0.005403 ...
   SIGNOFF PASS oita_ifp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The pending rows of slack and electrical were removed before this run, since
the killed first attempt on the same layout had already shown both met.
Worst setup +1.0 ps (25G, SS), worst hold +5.4 ps, clock slew at most 47.2 ps
at TT, a port skew figure of 53.2 ps (the largest over the modes; the clock
check, which bounds it by 5% of each mode's period, passed), static
drop 0.91% on VDD, power 101.8 mW at SS, line and branch coverage 99.3% and
97.8%. The design rule deck ran on 155 of the die's 775 windows, as before.

The targets script on this layout fails on core insertion (654.4 ps), core
skew (175.8 ps), rx insertion (441.5 ps) and the channel between the east VLAN
bank and the odd meter state SRAM (33.5 um), and passes every other target.

Flat timing
===========

``checks/flat_timing.sh`` on the second pass, with the sign-off netlists and
parasitics of both levels and the port budgets against sign-off's reference
registers (1107225):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Target
   * - setup, worst mode
     - +1.0 ps (25G)
     - +257.5 ps (25G)
     - at least 0
   * - hold, both rates
     - -9.4 ps
     - -4.6 ps
     - at least 0
   * - hold, shift
     - -34.3 ps
     - -41.2 ps
     - at least 0
   * - core insertion from the mux, both rates
     - 654.4 ps
     - 367.3 ps
     - at most 595 ps
   * - core skew across the hierarchy
     - 175.8 ps
     - 94.8 ps
     - at most 100 ps
   * - rx insertion, rx_clk_2 and rx_clk_1
     - 441.5 and 395.7 ps
     - 249.7 and 213.4 ps
     - at most 350 ps
   * - rx skew
     - 9.1 ps
     - 5.5 ps
     - at most 80 ps
   * - shift, rx_clk pin after core_clk pin
     - 4.7 ps
     - 4.5 ps
     - within 30 ps

The flat hold misses all cross a partition boundary, where the top's sign-off
times the partitions by their Liberty views and meets them:

- 25G and 10G at SS, -9.4 ps: ``u_port0/u_header.sreq_vid[4]`` to the top's
  ``sreq_vid[4]``, whose clock arrives 213 ps after the partition register's
  (623.4 against 836.1 ps from the pin); this is the core skew across the
  hierarchy.
- both rates at FF, -4.6 ps: ``rx_empty_2[1]`` into a receive FIFO entry of
  ``u_port2``, against the rx clock at its register, 247.7 ps after the pin.
- shift, -34.3 ps at SS and -41.2 ps at FF: ``rx_rst_n_3`` into the removal
  check of the receive reset synchronizer of ``u_port3``, whose clock arrives
  38 ps after the reference register of ``scan_clk``.

Two earlier faults of the flat check itself were found on the way and fixed:
the ports' reference register took in the partitions' registers (run 20's
layout failed the ``tod`` hold by 45.7 ps and the first pass's shift by 76.4 ps
for that), and
the parasitics were read twice (one path of ``u_port0`` read -61.2 ps against
+32.6 ps once read once). The figures of run 20's flat timing rest on the
first fault too.

Other checks on the second pass: the scan shift simulation passes (20 of 20
chains, 0 errors), and so do the four-state check and the mux pulse test.
The hand-off views of both levels were built from it (34 views, the check
passes), and the top's pin-order table regenerated from its LEF
(b2b68bc); the pins did not move.

==========================
Oita-IFP integration notes
==========================

Oita-IFP is delivered as one hard block, ``oita_ifp``, which contains four
placed copies of the hardened partition ``ifp_port``. It sits between the four
backbone MACs on its west edge and the queue manager on its east edge, takes the
time of day on its north edge, and has its clocks, resets and test pins on its
south edge. The ports are specified in the *Oita-IFP interface* document.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Ports
     - Order
   * - west
     - ``rx_clk_P``, ``rx_rst_n_P``, ``rx_data_P``, ``rx_valid_P``,
       ``rx_sop_P``, ``rx_eop_P``, ``rx_err_P``, ``rx_empty_P``
     - ports 0, 1, 2, 3 from north to south
   * - east
     - ``tx_data_P``, ``tx_valid_P``, ``tx_sop_P``, ``tx_eop_P``,
       ``tx_empty_P``, ``tx_desc_P``, ``tx_status_P``
     - ports 1, 0, 3, 2 from north to south
   * - north
     - ``tod``
     -
   * - south
     - ``core_hi_clk``, ``core_lo_clk``, ``core_clk_sel``, ``core_rst_n``,
       ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     -

The west pins of ports 1 and 2 and the east pins of ports 0 and 3 lie on the
die's middle band. The exact pin positions are those of the LEF in the hand-off.


Port budgets
============

Every budget counts from the mean arrival of the clock at the block's own port
registers, not from the clock pin. The minimum delay is 0 on every port, so a
connected block must hold its data until the clock edge has reached those
registers. Each input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints and
each output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 17 17 18

   * - Edge
     - Ports
     - Clock
     - ``func_25g``
     - ``func_10g``
     - ``scan_shift``
   * - west
     - ``rx_*_P``
     - ``rx_clk_P``
     - input 1.152 ns of 2.56 ns
     - input 2.880 ns of 6.4 ns
     - input 3.0 ns
   * - east
     - ``tx_*_P``
     - core
     - output 0.341 ns of 0.853333 ns
     - output 0.512 ns of 1.28 ns
     - output 3.0 ns
   * - north
     - ``tod``
     - core
     - input 0.427 ns
     - input 0.640 ns
     - input 3.0 ns
   * - south
     - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk``
     -
     -
     - 3.0 ns each way
   * - west, south
     - ``rx_rst_n_P``, ``core_rst_n``, ``core_clk_sel``
     - asynchronous
     - bounded by a maximum delay of 0.853 ns
     - as 25G
     - as 25G


Clocks of the connected blocks
==============================

Because the budgets count from the block's own clock arrival, the queue
manager's capture registers must be clocked at the mean insertion delay of the
east port registers below, for the same mode and corner. A capture clock that
arrives d ps later takes d ps from the hold margin of the east outputs, and one
that arrives d ps earlier takes d ps from the queue manager's 0.341 ns (0.512 ns
at 10G). The MAC and the time-of-day source are bound in the same way, against
the west and north port registers. A MAC that launches its data on the edge it
sends as ``rx_clk_P`` must therefore hold the data for the rx insertion delay
after that edge at the pin.

The figures are to be measured on the routed block, from the clock pin to the
mean arrival at the registers. The 25G slow-corner column holds estimates from
the global route of run 14, with the routed partition's timing views. The
routed top of run 17 has not been measured at these registers. Its flat timing
gives the spread over every core register instead, 472.7 to 696.8 ps after the
mux at SS and up to 475.5 ps at FF in both rates, and up to 370.1 ps from
``rx_clk_P`` at SS and 210.3 ps at FF. Those trees miss the block's own limits
and are being rebuilt, so the table will change.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Registers, from clock pin
     - Planned
     - 25G, SS
     - 25G, FF
     - 10G, SS
     - 10G, FF
   * - east port registers, from ``core_hi_clk`` or ``core_lo_clk``
     - about 570 ps after the mux
     - about 630 ps (365 to 383 ps to the partition pins, 259 ps inside)
     - not measured
     - not measured
     - not measured
   * - ``tod`` register, from ``core_hi_clk`` or ``core_lo_clk``
     - about 560 ps after the mux
     - about 639 ps (mean of the top's flops)
     - not measured
     - not measured
     - not measured
   * - west port registers, from ``rx_clk_P``
     - at most 350 ps
     - about 240 to 340 ps in run 7 (49 to 149 ps to the partition pins, 193 ps inside)
     - not measured
     - not measured
     - not measured


Power-up and resets
===================

SRAM contents are random at power-up, and forwarding enable resets to 0, so every
frame is dropped until the host has set up the tables. Port 0 accepts
configuration frames throughout. The sequence is:

#. Start ``core_hi_clk``, ``core_lo_clk`` and the MAC clocks with every reset
   low, ``test_mode`` = 0 and ``core_clk_sel`` set for the rate.
#. Hold every reset low for at least 8 cycles of its own clock.
#. Release ``core_rst_n`` and the ``rx_rst_n_P``, in any order.
#. Send a clear command (table 8) on port 0 and wait 4,096 core cycles after its
   last word has left the east edge.
#. Write the VLAN table, static FDB entries, stream filters, meters, gate lists,
   gate registers, port registers and aging step.
#. Set forwarding enable (global register 0x0000, bit 0).

A core reset alone keeps the SRAM contents but returns the global and port
registers to their reset values. The host then repeats steps 5 and 6 for the
registers. Frames in flight at a core reset leave the east edge without a last
word, so the queue manager must discard its open frames on the same reset. An rx
reset ends that port's open frame with an errored last word, which the queue
manager treats as any errored frame.


Changing the rate
=================

``core_clk_sel`` is asynchronous and goes straight to the glitch-free core mux.
The mux stops the old clock within a few of its falling edges and starts the new
one a few falling edges of the new clock later, with no pulse shorter than half
a core_hi period (426.667 ps) in between. Traffic is stopped first, because the
east budgets, the queue manager's timing and the MAC rates all change with the
mode. The sequence is:

#. Stop frames at every MAC, and send no configuration frame.
#. Wait until the last frame has left the east edge of every port, and then at
   least 32 more core cycles (4,096 after a clear), so that every learn and
   every command has been written.
#. If a MAC clock can glitch while it changes rate, hold that port's
   ``rx_rst_n_P`` low from here to step 6.
#. Change ``core_clk_sel`` (0 for 25G, 1 for 10G).
#. Wait at least 16 ``core_lo_clk`` cycles (20.48 ns).
#. Move the MACs and the queue manager to the new mode, release any rx reset
   held in step 3, and resume traffic.

Tables and registers keep their contents across the change. The aging scanner,
the gate engines and the meters are paced by time of day, so they need no
adjustment.


Hand-off views
==============

``make handoff`` builds every view from the final routed databases into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Files
     - Contents
   * - GDS
     - ``oita_ifp.gds``
     - top with the four partitions and the SRAMs merged
   * - LEF
     - ``oita_ifp.lef``
     - abstract with pins and blockages
   * - Liberty
     - ``oita_ifp_MODE_CORNER.lib``
     - timing model for each mode (``func_25g``, ``func_10g``, ``scan_shift``)
       at SS and FF
   * - netlist
     - ``oita_ifp.v``, ``ifp_port.v``
     - final netlists of the top and of the partition
   * - SPEF
     - ``oita_ifp_CORNER.spef``, ``ifp_port_CORNER.spef``
     - parasitics at SS and FF
   * - SDC
     - ``oita_ifp_MODE.sdc``
     - constraints for each of the three modes
   * - database
     - ``oita_ifp.odb``, ``ifp_port.odb``
     - routed OpenROAD databases of both levels

The block's timing rests on the typical-only SRAM views with a 10% derate, so
its slack on paths through an SRAM is an estimate.

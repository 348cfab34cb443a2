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
die's middle band. The position, layer and order of every signal pin of the top
are listed in *oita_ifp pin order*. Those of the partition are listed in
*ifp_port pin order*.


Port budgets
============

Every budget counts from the clock's arrival at one register of the top, the
one nearest the mean arrival over the top's registers of that clock, not from
the clock pin; the hand-off SDC names it with ``-reference_pin`` for each mode.
A clock that reaches no register of the top (the rx clocks) counts from its
pin. Sign-off holds every register on a port path within 5% of the period of
that mean at every corner. The minimum delay is 0 on every port, so a
connected block must hold its data until the clock edge has reached the
block's registers. Each input is driven by ``BUFx4_ASAP7_75t_R`` in the constraints and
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
     - ``rx_rst_n_P``, ``core_rst_n``
     - asynchronous, ``scan_clk`` in shift
     - bounded by a maximum delay of 0.853 ns
     - as 25G
     - input 3.0 ns
   * - south
     - ``core_clk_sel``
     - asynchronous
     - bounded by a maximum delay of 0.853 ns
     - as 25G
     - as 25G


Clocks of the connected blocks
==============================

Because the budgets count from the block's own clock arrival, the queue
manager's capture registers must be clocked at the block's mean insertion
delay, which the east port registers below bracket, for the same mode and
corner. A capture clock that
arrives d ps later takes d ps from the hold margin of the east outputs, and one
that arrives d ps earlier takes d ps from the queue manager's 0.341 ns (0.512 ns
at 10G). The MAC and the time-of-day source are bound in the same way, against
the west and north port registers. A MAC that launches its data on the edge it
sends as ``rx_clk_P`` must therefore hold the data for the rx insertion delay
after that edge at the pin.

The figures below are measured by flat timing (``checks/flat_timing.sh``) on
the routed top of release 1.0.1 (run 27, ffbf638), with both levels' netlists
and sign-off parasitics in one session.
Each gives the earliest and the latest clock arrival, late and rising, at the
registers that a group of ports reaches through logic alone, from the clock's
own pin: the capturing registers of an input group, the launching registers of
an output group. The figures rest on the typical-only SRAM views only where a
tree passes beside them, but like every figure of the top they are estimates.
The core clocks reach the mux output 189.7 ps (25G) and 197.0 ps (10G) after
their pins at SS, and 122.9 and 127.1 ps at FF. Each port budget counts from
the clock pin of the register named by ``-reference_pin`` in the hand-off SDC
of its mode.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Registers, from clock pin
     - 25G, SS
     - 25G, FF
     - 10G, SS
     - 10G, FF
   * - east, ``tx_*`` (300 registers), from ``core_hi_clk`` (25G) or
       ``core_lo_clk`` (10G)
     - 490.7 to 564.0 ps
     - 340.2 to 387.7 ps
     - 498.0 to 571.3 ps
     - 344.4 to 391.9 ps
   * - north, ``tod`` (48 registers), from the same core clock
     - 518.7 to 528.8 ps
     - 326.1 to 336.5 ps
     - 526.0 to 536.1 ps
     - 330.3 to 340.7 ps
   * - west, port 0 (576 registers), from ``rx_clk_0``
     - 92.9 to 197.7 ps
     - 58.3 to 123.2 ps
     - 92.9 to 197.7 ps
     - 58.3 to 123.2 ps
   * - west, port 1, from ``rx_clk_1``
     - 187.8 to 292.6 ps
     - 128.4 to 193.2 ps
     - 187.8 to 292.6 ps
     - 128.4 to 193.2 ps
   * - west, port 2, from ``rx_clk_2``
     - 205.8 to 310.7 ps
     - 144.1 to 208.9 ps
     - 205.8 to 310.7 ps
     - 144.1 to 208.9 ps
   * - west, port 3, from ``rx_clk_3``
     - 93.4 to 198.3 ps
     - 58.7 to 123.5 ps
     - 93.4 to 198.3 ps
     - 58.7 to 123.5 ps

The west spread within a port is the receive FIFO: its entry registers sit
behind a clock gate and more buffers, about 105 ps at SS after the registers
that take the MAC's inputs first. The clock also reaches each partition's pins
at these times (latest first load, core clock / rx clock):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Partition pins
     - 25G, SS
     - 25G, FF
     - 10G, SS
     - 10G, FF
   * - ``u_port0`` ``core_clk`` / ``rx_clk``
     - 329.6 / 37.9 ps
     - 235.0 / 22.7 ps
     - 336.9 / 37.9 ps
     - 239.2 / 22.7 ps
   * - ``u_port1``
     - 305.2 / 132.3 ps
     - 213.3 / 92.6 ps
     - 312.5 / 132.3 ps
     - 217.5 / 92.6 ps
   * - ``u_port2``
     - 310.9 / 150.2 ps
     - 218.2 / 108.3 ps
     - 318.2 / 150.2 ps
     - 222.4 / 108.3 ps
   * - ``u_port3``
     - 372.9 / 38.4 ps
     - 255.6 / 23.0 ps
     - 380.2 / 38.4 ps
     - 259.8 / 23.0 ps

The rx clocks of ports 1 and 2 cross about 205 um from their west pins to
their partitions, and reach their registers within the specification's 350 ps
of rx insertion by 39 ps (310.7 ps at SS for port 2).


Power-up and configuration
==========================

SRAM contents are random at power-up, and forwarding enable resets to 0, so
every frame is dropped until the host has cleared and set up the tables. Port 0
accepts configuration frames whatever forwarding enable and the port registers
say. The sequence is:

#. Drive ``test_mode`` = 0, ``core_clk_sel`` for the rate (0 for 25G, 1 for
   10G) and every reset low, and start ``core_hi_clk``, ``core_lo_clk`` and the
   MAC clocks. Both PLL outputs must run, because the mux flops have no reset
   and each branch's enable is cleared only by its own clock.
#. Hold ``core_rst_n`` low for at least 16 ``core_lo_clk`` cycles (20.48 ns)
   after both PLL outputs are stable. The mux settles within three falling
   edges of each PLL clock (7.04 ns at most), which leaves at least 8 core
   cycles of reset on a clean clock. Hold each ``rx_rst_n_P`` low for at least
   8 cycles of its stable ``rx_clk_P``.
#. Release ``core_rst_n`` and the ``rx_rst_n_P`` in any order. Each port takes
   frames from the cycle given under Resets below.
#. Send a clear command (table 8) on port 0 and wait 4,096 core cycles after
   its last word has left the east edge. A command that arrives during the
   clear is discarded without notice.
#. Write the VLAN table, static FDB entries, stream filters, meter parameters
   and gate control lists, then the gate registers, the port registers and the
   aging step. Gate lists go before the gate registers, because an enabled
   gate fetches its next entry ahead, and only a write to its control or base
   time makes it fetch again from entry 0.
#. Set forwarding enable (global register 0x0000, bit 0) last. Until then
   every frame is dropped with reason 1 and no source is learned, so no frame
   is forwarded from a half-written table.

After a core reset alone the host repeats steps 5 and 6 for the global and port
registers only. If the core reset came during a clear, the clear was stopped
part way, and the host starts again from step 4. An rx reset needs no
configuration.


Resets
======

There is one reset for the core domain, ``core_rst_n``, and one for each
receive domain, ``rx_rst_n_P``. Each is asserted asynchronously and released
through a synchronizer of two flops with asynchronous reset and a third flop
without reset, whose output drives the synchronous resets of its domain.
``test_mode`` = 1 bypasses every synchronizer. Each receive FIFO sees both
resets in both of its domains, so it is held empty while either is low.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 18 34 18 30

   * - Input
     - Synchronizer
     - Clock
     - Drives
   * - ``core_rst_n``
     - ``u_core_reset_sync`` in the top
     - core clock at the mux output
     - the top's units through two flops, and each partition through two flops
       in the top and one at the partition's input
   * - partition core reset
     - ``u_portP/u_rx_fifo/u_core_reset``
     - ``rx_clk_P``
     - the FIFO writer of port P
   * - ``rx_rst_n_P``
     - ``u_portP/u_rx_fifo/u_rx_reset``
     - ``rx_clk_P``
     - the FIFO writer of port P
   * - ``rx_rst_n_P``
     - ``u_portP/u_rx_fifo/u_rx_reset_core``
     - core clock
     - the FIFO reader of port P

No port accepts a transfer while the logic behind it is in reset. The cycle
counts below are read from the RTL and count rising edges from the change at
the pin. On release, each synchronizer takes one more edge when the input
rises within the recovery window of its first flop. The first word taken
after a release is always a start of frame (``rx_sop_P``), and the rest of a
frame that began earlier is dropped.

.. list-table:: Reset timing at the ports
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - After the fall
     - After the rise
   * - ``rx_rst_n_P``
     - The writer of port P takes a word at the 1st ``rx_clk_P`` edge and none
       from the 2nd. The reader stops after the 2nd core edge and ends an open
       frame with an errored last word.
     - The first word taken is the one at the 4th ``rx_clk_P`` edge. The reader
       restarts a few core cycles later, once it has seen the writer held and
       released, and takes the stored words in order.
   * - ``core_rst_n``
     - The top's units are in reset after the 3rd core edge and the
       partitions' logic after the 4th. Every writer takes no word from the 2nd
       ``rx_clk_P`` edge after that.
     - The top's units leave reset after the 5th core edge and the partitions'
       logic after the 6th. The first word taken is the one at the 4th
       ``rx_clk_P`` edge after the 6th core edge.

When both resets are released, the later release counts. Every count lies
within the window of the *Oita-IFP interface*, section Resets at the ports.
The bench runs ``reset_core`` and ``reset_rx`` assert each reset alone in
mid-traffic and start a frame on the port in the first receive cycle after
release. They accept that frame whole or not at all, so they do not check the
counts above to the cycle.

A core reset alone keeps the SRAM contents. It empties all four receive FIFOs,
clears the slots, the lookup pipelines, the learning queue and the meter and
gate engines, stops a running clear, and returns the global and port registers
to their reset values, so forwarding is disabled. Frames in flight leave the
east edge without a last word, and the east outputs stay 0 until frames arrive
after release. The queue manager must therefore discard its open frames on the
same reset.

An rx reset alone affects only port P. Its open frame ends with an errored last
word, which the queue manager treats as any errored frame, and the frame's slot
is freed. A configuration frame cut this way on port 0 is discarded. Tables and
registers are unchanged. The full list of effects is in the *Oita-IFP
specification*, section Resets.


Changing the rate
=================

Core clock mux
--------------

``core_clk_sel`` is asynchronous and goes straight to the core clock mux
``u_core_clock_mux``. Each branch has a request gate and two enable flops on the
falling edge of its own clock, and its clock passes through an AND cell into an
OR cell that merges the two branches. A branch requests only while
``core_clk_sel`` selects it and the other branch's enable is low, so it is
enabled only after the other has stopped. An enable changes only while its own
clock is low, so the last high phase of the old clock and the first of the new
one are whole. The steps below are read from the mux's RTL.

.. list-table:: Switching steps
   :header-rows: 1
   :widths: 6 46 24 24

   * - Step
     - Event
     - ``core_hi_clk`` to ``core_lo_clk`` (``core_clk_sel`` 0 to 1)
     - ``core_lo_clk`` to ``core_hi_clk`` (``core_clk_sel`` 1 to 0)
   * - 1
     - ``core_clk_sel`` changes. The running branch's request falls at once.
       The other branch's request stays low while the running branch's enable
       is high.
     - no edge
     - no edge
   * - 2
     - The running branch's first flop (``u_stage_hi`` or ``u_stage_lo``)
       takes the request.
     - next falling edge of ``core_hi_clk``
     - next falling edge of ``core_lo_clk``
   * - 3
     - The running branch's enable (``u_enable_hi`` or ``u_enable_lo``) falls
       with its clock low. The mux output stays low from here.
     - 1 more falling edge of ``core_hi_clk``
     - 1 more falling edge of ``core_lo_clk``
   * - 4
     - The new branch's request rises, and its first flop takes it.
     - next falling edge of ``core_lo_clk``
     - next falling edge of ``core_hi_clk``
   * - 5
     - The new branch's enable rises with its clock low.
     - 1 more falling edge of ``core_lo_clk``
     - 1 more falling edge of ``core_hi_clk``
   * - 6
     - The first rising edge of the new clock leaves the mux.
     - half a ``core_lo_clk`` period (640 ps)
     - half a ``core_hi_clk`` period (426.7 ps)
   * - 7
     - That edge reaches the core flops.
     - core insertion delay, measured on the routed top
     - core insertion delay, measured on the routed top

Steps 2 and 4 cross into a clock domain, and each can take one more falling
edge when its input changes within the setup window of the flop or the flop
resolves late. Without cell delays, the totals at the mux output are these.

.. list-table:: Switching time at the mux output
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - To ``core_lo_clk``
     - To ``core_hi_clk``
   * - falling edges, steps 2 to 5
     - 2 of ``core_hi_clk``, then 2 of ``core_lo_clk``
     - 2 of ``core_lo_clk``, then 2 of ``core_hi_clk``
   * - change to the first new rising edge
     - 2.77 to 4.91 ns
     - 2.56 to 4.69 ns
   * - the same, with one more edge in steps 2 and 4
     - at most 7.04 ns
     - at most 6.83 ns
   * - output held low between the clocks
     - 1.92 to 3.20 ns (1.5 to 2.5 ``core_lo_clk`` periods)
     - 1.28 to 2.13 ns (1.5 to 2.5 ``core_hi_clk`` periods)

A late flop in step 4 lengthens the low gap by one period of the new clock.
Every pulse on the core tree during a switch is therefore a normal phase of one
of the two clocks or the low gap, which is longer than any phase. No core
register sees an edge between the last old edge and the first new one.

Conditions during a switch
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Requirement
   * - ``core_clk_sel``
     - Glitch-free (driven from a register) and held steady for at least 16
       ``core_lo_clk`` cycles (20.48 ns) after each change. A change back
       before the new enable has risen can find the new branch's first flop
       already set, so both enables can be high together and the merged clock
       then carries pulses shorter than either phase. The mux's own assertion
       fails in that case.
   * - ``core_hi_clk``, ``core_lo_clk``
     - Both run at their own frequency from before the change until the wait
       has passed. The old clock must give the falling edges that clear its
       enable, or the new branch is never enabled and the tree gets no clock.
       The new clock must be stable when it is selected, because its first high
       phase goes straight to the tree. Outside a switch and after power-up, the
       unselected clock may stop, since its request is low and its AND cell is
       closed.
   * - ``core_rst_n``
     - Not needed for a switch, and may stay high or low throughout. The mux
       flops have no reset. A reset asserted during a switch takes effect on the
       first edges of the new clock, because the synchronizer's output flop
       needs a clock edge.
   * - ``test_mode``
     - 0 throughout.
   * - ``rx_clk_P``
     - May change rate. A MAC clock that can glitch while it does so is covered
       by holding ``rx_rst_n_P`` low, as in the sequence below.
   * - traffic
     - Stopped at every MAC, with no configuration frame, because the east
       budgets, the queue manager's timing and the MAC rates all change with the
       mode.

Sequence
--------

#. Stop frames at every MAC, and send no configuration frame.
#. Wait until the last frame has left the east edge of every port, and then at
   least 32 more core cycles (4,096 after a clear), so that every learn and
   every command has been written.
#. If a MAC clock can glitch while it changes rate, hold that port's
   ``rx_rst_n_P`` low from here to step 6.
#. Change ``core_clk_sel`` (0 for 25G, 1 for 10G).
#. Wait at least 16 ``core_lo_clk`` cycles (20.48 ns) with ``core_clk_sel``
   steady and both PLL clocks running.
#. Move the MACs and the queue manager to the new mode. Release any rx reset
   held in step 3 once its clock has run cleanly for at least 8 cycles, and
   resume traffic.

Tables and registers keep their contents across the change. The aging scanner,
the gate engines and the meters are paced by time of day, so they need no
adjustment. The bench run ``clock_switch`` stops traffic, switches to 10G and
back, and checks the traffic before and after each switch.

Pulse test
----------

The pulse test (``make mux-pulse``) simulates the mux alone in Icarus Verilog
with the project's zero-delay cell models. It makes 1,000 switches each way
between free-running clocks of unrelated phase, 12.0 to 52.5 ns apart, and
fails on any output pulse shorter than half a ``core_hi_clk`` period less one
time step (426.6655 ps). A second pass cuts one ``core_hi_clk`` high phase to
half and must fail. It was run at e66db95 with Icarus Verilog 13.0, and the mux
RTL and the test there are unchanged since the RTL freeze at df9f4aa. The
normal pass printed:

.. code-block:: text

   switches to core_lo 1000, to core_hi 1000
   shortest high pulse 426.667 ps, shortest low pulse 426.667 ps, limit 426.6655 ps
   MUX PASS

The pass with the cut phase printed:

.. code-block:: text

   switches to core_lo 1000, to core_hi 1000
   shortest high pulse 213.333 ps, shortest low pulse 426.667 ps, limit 426.6655 ps
   MUX FAIL pulse shorter than 426.666 ps

The shortest pulse of the normal pass is a normal ``core_hi_clk`` phase, so no
switch shortened a phase. The test leaves out what its models and schedule
cannot show: a late synchronizer flop, a change of ``core_clk_sel`` during a
switch, and the cell and wire delays of the two branches, whose match on the
layout comes from the timing of the routed top.


Power and IR drop
=================

The power and static IR-drop figures come from the routed top, at SS with the
activity of the bench's sustained workload run. Each SRAM is counted at 2 mW.
The IR-drop limit of 3% per rail is shared between the levels, since their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - total power of the block, ``func_25g``
     -
     - 106.0 mW at SS (run 27, sign-off of release 1.0.1, estimate), of
       which 83.2 mW in the macros (the twelve SRAMs and the four partitions)
   * - total power of the block, ``func_10g``
     -
     - 83.6 mW at SS (run 30, on the release 1.0.1 layout, estimate), with the
       partitions at their own sign-off figure
   * - static IR drop inside a partition
     - 1% of each rail
     - 0.34% on VDD, 0.41% on VSS (run 27, targets script)
   * - static IR drop in the top
     - 2% of each rail
     - 0.77% on VDD, 0.80% on VSS (run 27, targets script, estimate)


Hand-off views
==============

``make handoff`` builds the layout of both levels and then every view from the
final routed databases, into ``build/handoff/ifp_port/`` and
``build/handoff/oita_ifp/``. It ends with a check that lists every expected file
with its size and fails when one is missing or empty. LEVEL is ``ifp_port`` or
``oita_ifp``, MODE is ``func_25g``, ``func_10g`` or ``scan_shift``, and CORNER
is ``slow``, ``typ`` or ``fast`` for the kit's SS, TT and FF libraries.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Contents
   * - database
     - ``LEVEL.odb``
     - routed OpenROAD database
   * - GDS
     - ``LEVEL.gds``
     - layout, with the four partitions merged into the top's, whose SRAM cells
       are empty because the kit's SRAMs have no layout
   * - LEF
     - ``LEVEL.lef``
     - abstract with signal pins, the ``VDD`` and ``VSS`` pins and
       obstructions
   * - Liberty
     - ``LEVEL_MODE_CORNER.lib``
     - timing model of one mode at one corner
   * - netlist
     - ``LEVEL.v``
     - final netlist, without physical-only cells
   * - SPEF
     - ``LEVEL.spef``
     - parasitics of the routed layout
   * - SDC
     - ``LEVEL_MODE.sdc``
     - constraints of one mode, in ps and fF

Each Liberty view is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses. The constraints are read without a
driving cell on the clock ports, which the timing model would otherwise add to
every arc. A view holds the arcs of its own mode only, so the top's core arcs
are related to ``core_hi_clk`` at 25G, to ``core_lo_clk`` at 10G and to
``scan_clk`` in shift. The top's views are timed with the partition's view of
the same mode and corner.

The SDC files are the constraints as the timer reads them for each mode, written
back by OpenROAD with the clocks propagated. The flow's own mode, in which
``scan_en`` is left free for hold repair, is not among them. Each port budget
counts from the clock pin of one register, given as ``-reference_pin``, whose
clock arrival is the nearest to the mean over the registers at both SS and FF.

The ASAP7 extraction rules hold a single corner, so one SPEF of each level
serves every timing corner.


Known limits
============

- Release 1.0.1 is signed off at both levels (run 27; see the README for its
  commit and verdicts), and the hand-off views come from its layout. Its top
  meets 25G setup by +25.3 ps at SS and hold by +5.8 ps at FF, and flat timing
  across both levels by +8.4 ps of setup.
- In ``scan_shift`` both levels time hold from the receive resets. The
  partition counts ``rx_rst_n`` from ``core_clk`` with a minimum delay of 0,
  and only its ``scan_shift`` views carry that check. The top's repair reads
  them in shift, while the top's sign-off reads the flow-mode views in every
  mode, so flat timing is the check of these paths (+24.6 ps across the
  boundaries at FF on run 27).
- The SRAM Liberty views are typical only and carry a 10% derate, so every
  timing, power and IR-drop figure that rests on them is an estimate. The kit's
  register-file model has the wrong ports, and simulation uses a model with the
  macro's name and pins instead.
- On the routed top of run 27 the core tree reaches its flops up to 388.5 ps
  after the mux at SS (limit 595 ps), with 97.6 ps of skew across the
  hierarchy (limit 100 ps), and the rx clocks of ports 1 and 2 reach theirs
  292.6 and 310.7 ps after their pins (limit 350 ps).
- The host cannot read the tables back. A command that arrives during a clear
  is discarded without notice.
- Learns of one FDB row are written at most one every 6 core cycles. When
  learns of one row arrive faster, for example four ports each learning a
  station of that row with every minimum frame at the rated load, the 8-entry
  learning queue fills and drops the rest, within a cycle the higher ports
  first. A learn with seven of its row queued ahead is written up to 82 core
  cycles after its end-of-frame request, against 40 when the rows differ.
  Learning is also ignored while forwarding is disabled or a clear runs.
- Aging follows its step exactly only for a step of 2 core cycles or more on an
  idle bank, and of 8 core cycles or more at full load. Under heavier load the
  visits run late, so stations live longer than programmed.
- Gate intervals under 64 ns are not followed exactly.

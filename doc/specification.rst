======================
Oita-IFP specification
======================

Oita-IFP is the ingress forwarding pipeline for the four backbone ports of a
16-port zonal Ethernet switch, built in ASAP7 for a core clock of 1.171875 GHz.
Each port's frames are crossed from the MAC clock to the core clock, their
headers are hashed and looked up in tables shared by the four ports, and every
32-bit word leaves the east edge exactly 32 core cycles after it left the
receive FIFO. A result descriptor goes with the first word of a frame and a
status with its last. The ports run at 25G or at 10G, and a third mode shifts
the scan chains. All three modes are closed on one routed database with one set
of clock trees.

What is seen at the ports and registers, including the table formats and the
outcome of requests that meet on one resource, is specified in the
*Oita-IFP interface* document.


Levels and sizes
================

The design is built in two levels. The port partition ``ifp_port`` is hardened
once and placed four times. Its RTL stays in the top's file list and is
instantiated with no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 18 42

   * - Level
     - Module
     - Instances
     - Planned cells
     - Contents
   * - top
     - ``oita_ifp``
     - 1
     - 44,375 of its own (corrected from 16,000)
     - clock muxes, arbiters, lookup engine, learning, aging, meters, gates,
       configuration, 12 SRAMs
   * - partition
     - ``ifp_port``
     - 4 (``u_port0`` to ``u_port3``)
     - 12,000 each (corrected from 21,000)
     - receive FIFO, header capture, hashing, in-flight slots, delay line,
       egress, lookup bus registers

The partition is sized by ``SLOTS``, the number of frames a port can have in
flight, which may be 3 to 6 at unchanged throughput. It is set after the first
synthesis to the value whose partition cell count is nearest 21,000. If no value
in range comes within 15%, the planned size in this document is corrected. The
design is neither padded nor cut to reach a size.

The first synthesis in the flow (slow corner, RVT, LVT and SLVT, scan-ready
flops, each value of ``SLOTS`` in a run of its own) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``SLOTS``
     - Partition cells
     - Flops
     - Against 21,000
   * - 3
     - 10,350
     - 3,114
     - -51%
   * - 4
     - 10,721
     - 3,277
     - -49%
   * - 5
     - 11,346
     - 3,473
     - -46%
   * - 6
     - 11,759
     - 3,636
     - -44%

``SLOTS`` is therefore 6, the value nearest 21,000, and no value comes within
15%. The planned partition size is corrected to 12,000 cells. The delay line
(about 2,200 cells), the slots, the header with its hash trees and the FIFO make
up most of it. The top's own logic came to 44,375 cells with 9,362 flops at its
first synthesis, against 16,000 planned. The lookup engine with its request
queues, the FDB maintenance engine, the meter unit and the eight gate engines
account for it, because they hold their queues, request state and meter pipeline
in registers and the library has no flop with an enable, so every held register
takes a mux in front of its flop. The planned top size is therefore corrected to
the measured 44,375 cells. The function is neither cut nor padded to reach a
figure. The whole block is about 92,000 cells, near the 100,000 of the
requirements.

Clocks and modes
================

The two core clocks are outputs of the switch PLL, 7.5 and 5 times the
156.25 MHz SerDes reference. A glitch-free mux at the top selects one of them
(``core_clk_sel`` = 0 for ``core_hi_clk``, 1 for ``core_lo_clk``) and drives one
tree for the top and all four partitions. Each MAC supplies its own receive
clock, asynchronous to the core and to the other MACs. In scan shift a test mux
at every root (the core mux and the four receive roots) selects ``scan_clk``.

.. list-table:: Clock periods by mode
   :header-rows: 1
   :widths: 24 12 22 22 20

   * - Clock (SDC name = port)
     - Level
     - ``func_25g``
     - ``func_10g``
     - ``scan_shift``
   * - ``core_hi_clk``
     - top
     - 0.853333 ns, selected
     - running, not selected
     - running, not selected
   * - ``core_lo_clk``
     - top
     - running, not selected
     - 1.28 ns, selected
     - running, not selected
   * - ``rx_clk_0`` to ``rx_clk_3``
     - top
     - 2.56 ns
     - 6.4 ns
     - blocked by the test mux
   * - ``scan_clk``
     - top
     - blocked
     - blocked
     - 10 ns at every root
   * - ``core_clk``
     - partition
     - 0.853333 ns
     - 1.28 ns
     - 10 ns
   * - ``rx_clk``
     - partition
     - 2.56 ns
     - 6.4 ns
     - 10 ns

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold. Power is reported at SS, as the locked limits set it, and TT serves only
the partition's typical timing view. The setup uncertainty is 3% of each
period and the hold uncertainty is 8 ps. At most 25% of the cells may be SLVT.
Each mode selects its clock by case analysis on ``test_mode`` and on the outputs
of the mux's enable registers.

The core mux has two enable synchronizers, each two flops on the falling edge
of its own clock, and gates each clock with an AND cell of the same type before
an OR cell merges them. A branch is enabled only after the other has stopped,
so the merged clock has no pulse shorter than a phase of either input, provided
``core_clk_sel`` stays steady through the switch. ``core_clk_sel`` is
asynchronous, and a switch is made only with traffic quiesced, as the integration notes describe.

In ``scan_shift`` both clock ports of a partition carry ``scan_clk`` and are
timed as one clock, so the asynchronous rx-to-core paths are checked for hold.
The resets are timed in shift like any other input of ``scan_clk``, hold
included, because ``test_mode`` passes them around their synchronizers to the
flops of their domains. Inside a partition ``rx_rst_n`` counts from
``core_clk``, which the top's core tree drives, and its synchronizer flops
take no removal check, since their state does not reach the bypass output in
test mode.


Resets
======

There is one reset for the core domain (``core_rst_n``) and one for each receive
domain (``rx_rst_n_0`` to ``rx_rst_n_3``). Each is asserted asynchronously and
released through its own reset synchronizer: two flops with asynchronous reset,
then a flop without reset whose output drives every synchronous reset in the
domain. Assertion and release are therefore both timed paths. The core reset is
pipelined from the top's synchronizer into each partition. Every other flop has
a synchronous reset or none, since ASAP7 scan flops have no asynchronous reset.
``test_mode`` bypasses the synchronizers.

Every receive FIFO is held empty, with both pointers at zero, while either of its
two domains is in reset. For this each reset is also synchronized into the other
domain of the FIFO. A reset of one domain alone has the following effects.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - rx reset of port P alone
   * - receive FIFOs
     - all four held empty
     - port P's held empty
   * - MAC input
     - every port ignores its MAC until the first start of frame after release
     - port P ignores its MAC until the first start of frame after release
   * - frame open in the partition
     - ended without a last word, since the delay line's framing bits are
       cleared
     - ended by the core side with an errored last word, and its slot is freed
   * - slots, lookup pipelines, learning queue, meter and gate engines
     - cleared
     - port P's slot freed as above, all else unchanged
   * - SRAM contents
     - kept
     - kept
   * - global and port registers
     - back to their reset values, so forwarding is disabled until the host
       enables it again
     - unchanged
   * - east outputs
     - 0 while in reset
     - port P sends the errored last word, then nothing until a new frame
   * - other ports
     -
     - unaffected


Port partition
==============

The partition runs on ``core_clk`` except for the write side of the receive
FIFO, which runs on ``rx_clk``.

Receive FIFO
   Eight entries of 64 data bits with framing, written on ``rx_clk`` and read as
   two 32-bit words on ``core_clk``, upper half first, with Gray-coded pointers
   through ``sync_bits``. It reports full with one entry left, so that a frame
   cut by an overflow still gets its errored last word.

Header capture
   Captures DA, SA and the C-tag (PCP and VID), or the port's PVID for an
   untagged frame. The VID is known at word 3, so every key is complete by
   word 3. A frame under 64 bytes is a runt and is discarded at its last word
   without an end-of-frame request.

Hashing
   Two FDB candidates of {VID, MAC}, one in each half of the FDB, for the DA at
   start of frame and the SA at end of frame. Four stream-filter candidates of
   {DA, VID, PCP}, two rows in each bank. The index of each FDB half is the low
   key bits XOR a CRC of the upper ones, so an entry stores only the upper bits.

In-flight slots
   ``SLOTS`` slots. A slot is taken when the first word leaves the FIFO and is
   free again one cycle before the last word leaves the east edge, because the
   egress frees it as that word enters the output register. It keeps the SA key,
   the lookup result, the byte count and the end-of-frame state. Requests and
   responses carry the slot number and a generation bit, so a late response
   cannot land on a reused slot. A frame that finds no free slot is forwarded
   with a drop descriptor. So is a frame whose start-of-frame request would
   follow the port's previous one too closely for the top's request queue. It
   keeps its slot as any other frame does, but makes no lookup. The spacing rule
   is given in the *Oita-IFP interface*, section Start-of-frame request.

Delay line
   A circular buffer of 32 entries of 32 data bits with framing, written and read
   every cycle, gaps included.

Egress
   Puts the descriptor on the first word and the status on the last, and checks
   the byte count against the stream's maximum frame size.

Lookup and configuration buses
   Start-of-frame and end-of-frame requests and responses, configuration words
   (port 0 only, selected by the ``cfg_accept`` strap) and port register writes.
   Every core-domain partition port is registered next to its pin, and the
   partition's own constraints give the outside 65% of the period at each of
   them, as input and as output delay.

Top
===

Arbiters
   One per SRAM bank. The classes in priority order are start-of-frame lookups,
   end-of-frame meter operations, then maintenance (learning, configuration,
   aging and the meter sweep). Ports are served round robin within a class. A
   lower class waits at most 16 cycles.

Forwarding database
   d-left hashing over two halves (banks 0 and 1, banks 2 and 3) with two 64-bit
   entries a row, so a key has four candidate entries. A lookup reads both
   candidate rows in one cycle. One maintenance engine is the only writer. It
   does every read-modify-write (learning, station moves, refresh, aging and
   configuration) at one a cycle, and holds back an operation whose row has a
   write still in flight. Learning requests come at end of frame, only from
   frames that ended without error, through an 8-entry queue that drops the
   newest request when full. A new entry goes to the emptier half. The queue's
   head is selected by four one-hot copies of the issue pointer, each driving
   at most 20 loads, and the entry behind it by a fifth, all held in flops and
   stepped with the pointers. Decoded from the binary pointer, the select
   drove about 460 loads, and the far end of one of its buffered nets set the
   top's 25G setup after every ECO pass of run 27.

Stream filter
   512 single-entry rows with four candidates a key, two rows in each bank read
   on consecutive cycles, and a full-key compare. A hit gives the stream handle,
   meter, gate and maximum frame size. Entries are placed by the host, which may
   move one to make room.

Meters
   Dual token buckets (committed and excess), coloured at end of frame when the
   length is known. The read-modify-write loop forwards its result to a
   back-to-back operation on the same meter. A background sweep refreshes each
   meter before its timestamp can wrap.

Gates
   Eight gate engines step through their control lists by time of day, with the
   next entry fetched ahead. Times are compared by their difference modulo 2^48.
   Gate state and internal priority are applied at start of frame.

VLAN table
   The member set is merged with the FDB result into the 16-bit port vector,
   with ingress filtering and flooding on a miss.

Configuration engine
   Takes one command from each configuration frame on port 0 and applies it only
   after the frame has ended without error. It holds the global registers and
   writes the port registers.

Aging scanner
   Visits the FDB rows in turn, paced by time of day, through the maintenance
   engine. The times of the coming visits are worked out ahead in four lanes of
   12 bits, each lane a cycle behind the one below, so the scanner can find a
   visit due in every cycle while it is behind. Up to four visits are in flight
   in the engine, which serves configuration first, then learning, and gives
   aging the slots that are left. A command or learning request whose row still
   has a write in flight waits in its queue and lets visits pass. A visit to a
   row with nothing to age writes nothing.

The hashed key, learning and aging follow "An Embedded Networking SoC for purely
Ethernet MANs/WANs" (Orphanoudakis et al.), section 3.1 (Analysis of the
Application) and section 4.3 (Connection Memory Management Module). The meters
follow the colour-blind bandwidth profile algorithm of MEF 10.3, "Ethernet
Services Attributes Phase 3", section 12 (Bandwidth Profiles), with the
coupling flag.


Latency
=======

Latency is counted in core cycles from the first word of a frame leaving the
receive FIFO (cycle 0). The lookup limit of 22 cycles counts from the
start-of-frame request at the partition pin to its response there. The design
takes 13 cycles uncontended and 19 with four ports on one bank. An RTL
assertion fails on any response later than 22 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - 25G
     - 10G
   * - word 3 leaves the FIFO
     - 4
     - 6
   * - start-of-frame request at the partition pin
     - 6
     - 8
   * - response, uncontended (request + 13)
     - 19
     - 21
   * - response, four ports on one bank (request + 19)
     - 25
     - 27
   * - descriptor registered, at the latest
     - 26
     - 28
   * - first word leaves the east edge
     - 32
     - 32
   * - minimum frame at one word a cycle, last word leaves the FIFO
     - 15
     - 15
   * - end-of-frame request, start-of-frame response + 4
     - 29
     - 31
   * - end-of-frame response, at most request + 14
     - 43
     - 45
   * - last word leaves the east edge with its status
     - 47
     - 47

Inside the top, a start-of-frame lookup takes 12 cycles from the top's input
port to its output port, both bus registers included, and 18 with four ports on
one bank. An end-of-frame operation takes 12. A port accepts a minimum-size frame
every 16 core cycles.


Memories
========

Every SRAM is at the top, behind a wrapper module. The Liberty views of the
macros are typical only, so they carry a 10% derate and every figure that rests
on them is marked as an estimate. Each SRAM is allowed 2 mW for the IR-drop
analysis.

.. list-table::
   :header-rows: 1
   :widths: 17 19 8 24 32

   * - Table
     - Macro (wrapper)
     - Count
     - Bank select
     - Entry
   * - FDB, 2,048 entries
     - ``fakeram_256x128`` (``sram_256x128``)
     - 4
     - index bit 8 of each half's own hash
     - two 64-bit entries a row, upper 51 key bits, port, valid, static, age
   * - stream filters, 512
     - ``fakeram_256x128`` (``sram_256x128``)
     - 2
     - both read, two rows each
     - one 91-bit entry a row, full 63-bit key
   * - meter parameters, 256
     - ``fakeram_256x128`` (``sram_256x128``)
     - 1
     - none
     - enable, coupling, CIR, CBS, EIR, EBS
   * - meter state, 256
     - ``fakeregfile_128x64``, two-port (``regfile_128x64``)
     - 2
     - meter bit 0
     - timestamp, committed and excess tokens
   * - VLAN table, 4,096 VIDs
     - ``fakeram7_2048x39`` (``sram_2048x39``)
     - 2
     - VID bit 0
     - valid, 16-bit member set
   * - gate control lists, 8 gates of 32
     - ``fakeram7_256x32`` (``sram_256x32``)
     - 1
     - none
     - open, IPV, interval

The bit layout of every entry is given in the *Oita-IFP interface* document,
section Tables. The kit's register-file model has the wrong ports, so the
testbench uses a model of its own with the macro's name and pins. A read returns
its data in the following cycle. The macro's clock-to-output of 218 ps, 240 ps
with the derate, leaves room for that read in one core_hi cycle, but not for a
compare after it (estimate).


Floorplan
=========

Outlines
--------

Every outline is 1.25 times as tall as it is wide. A partition's core is its cell
area over 0.58, and the top's core is its own cells, the SRAMs and the four
partition outlines over 0.53. The cell area counts each flop at the area of the
scan flop that replaces it. From the first synthesis this gives partition
outlines of 53.136 x 66.420 um and a die of 242.784 x 303.480 um, each with a
core inset 0.432 um in x and 0.54 um in y (3,529 and 73,680 um\ :sup:`2`,
within the outline goals of 3,560 and 74,400 um\ :sup:`2`). The outline is not
grown to ease closure.

Placement
---------

The partitions sit in the four corners of the die.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Instance
     - Corner
     - Orientation
   * - ``u_port0``
     - north-west
     - N
   * - ``u_port1``
     - north-east
     - N
   * - ``u_port2``
     - south-east
     - FS
   * - ``u_port3``
     - south-west
     - FS

A partition has its MAC pins on its west edge, its queue-manager pins on its
east edge, and its lookup and configuration pins on its south edge with
``core_clk`` at the middle. In both orientations the south edge faces the die's
middle band.

The SRAMs stand at the edges of the top region, so that the band between the
partitions is free of hard objects from the stream-filter banks inward. The
lookup issue stage, the bank arbiters, the FDB maintenance engine and the result
merge are placed there, where the partitions' lookup pins and the banks' read
pins meet. A horizontal route can cross an SRAM on M6 alone, because the SRAMs
block M1 to M4 and M5 and M7 run north to south, so no SRAM stands across the
band's west-to-east traffic except at the die edges.

.. list-table::
   :header-rows: 1
   :widths: 28 36 12 24

   * - SRAMs
     - Place
     - Orientation
     - Pins face
   * - VLAN banks 0 and 1
     - west and east die edges, between the partitions
     - MY, R0
     - the band
   * - stream-filter banks 0 and 1
     - in the band, 20.3 um inside each VLAN bank
     - R0, MY
     - the VLAN bank's pins
   * - FDB banks 0 and 1
     - north edge between the north partitions, 20.3 um apart
     - MY, R0
     - each other
   * - gate list
     - north edge, beside ``u_port1``
     - R0
     - west
   * - FDB banks 2 and 3
     - south edge between the south partitions, 20.3 um apart
     - MX, MX
     - west
   * - meter parameters and state
     - south edge, beside ``u_port2``, 13 um apart
     - MY, R0
     - each other

The FDB banks are 84 um tall and reach 17.6 um into the band from the north and
south regions. Their read data pins are at the band's side (the lower end of
the north banks, and the upper end of the south banks, which are mirrored north
to south for it), so each lookup's two candidate rows reach the compare logic
within about 70 um of the die centre. The VLAN, gate and meter tables are read
once a frame and sit beside the units that read them: the gate engines below
the gate list next to the ``tod`` pins, and the meter unit in the 13 um column
between the meter parameter bank and the two state banks, which are stacked
(67.2 um). The VLAN pair is centred in the band, but starts no lower than the
top of that stack, which the east bank would otherwise face across the die over
a 0.24 um sliver (run 21). The core clock mux stands at the die centre,
about 170 um from each partition's ``core_clk`` pin, because a branch from the
south edge to the north partitions took about 380 ps before their own 259 ps
(run 19). No macro is
rotated. A macro is mirrored where that turns its pin edge toward the logic it
serves, because every pin of a fakeram is on one edge.

Each partition is inset from its west or east die edge by a strip of rows 8.2 um
wide, tapped by script, and the VLAN banks are inset by the same strips. The
strip holds the port buffers and the rx test muxes of ``u_port0`` and
``u_port3``. The rx test muxes of ``u_port1`` and ``u_port2`` stand beside their
partitions' west edges, next to the ``rx_clk`` pins. Logic columns between
hard objects are at least 10 um wide (12.96 um between the west partitions and
the north and south FDB banks). Every other gap between hard objects is under
10 um, is blocked, and has no rows, since row pieces under 5 um are removed
before tapping.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Die edge
     - Ports
     - Order
   * - west
     - ``rx_*`` of ports 0 to 3
     - 0, 1, 2, 3 from north to south
   * - east
     - ``tx_*`` of ports 0 to 3
     - 1, 0, 3, 2 from north to south
   * - north
     - ``tod``
     -
   * - south
     - core clocks, clock select, core reset, scan and test pins
     -

The west pins of ports 1 and 2 and the east pins of ports 0 and 3 sit on the
middle band, so their buses cross a VLAN bank on M6 and then the band, buffered
in the top region. The ``tod`` pins lie between FDB bank 1 and the gate list,
the clock and test pins in the gap between FDB bank 3 and the meter parameter
bank, and the scan pins between ``u_port3`` and FDB bank 2.

Power and routing
-----------------

A partition has rails on M1 and M2, straps on M4 and M5, and its supply pins on
M5. The top adds straps on M5, M6 and M7, joins the partitions and the SRAMs
(supply pins on M4) from above, and is fed from M7. Each SRAM draws its current
through the straps that cross it, so the SRAMs get M5 straps of their own at
half the core pitch (2.7 um) and nearly twice the width (0.216 um), tied to the
M6 straps. Partitions route on M1 to
M5, the top on M1 to M7.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. A partition is held to 1% and the top to 2%.


Clock trees
===========

Every tree buffer of both levels is SLVT (BUFx12f below a BUFx24 root in the
tree builder's trees, BUFx24 in the chains), because the partition's own clock
latency is most of the rx budget and sets the top's balance point. On the
placement of run 16 the partition's SLVT trees put its core flops 207 ps and
its rx flops 163 ps behind their pins at the estimate, against 292 ps and
197 ps with the stock RVT tree. The gates of the core and rx clock muxes and
the PLL port buffers, which the RTL instantiates in RVT, are swapped to their
SLVT twins by the tree step for the same reason. The padding that balances the
trees stays RVT (BUFx2).

Each PLL port meets a matched buffer (BUFx4f) beside its pin, and a matched
chain of BUFx24, a stage every 60 um at most, carries it to the mux at the die
centre, ahead of both its gate and its enable flops, so that both PLL inputs
see the same cells. With a stage every 100 um the last 85 um drove the mux's
flops and gate at 61.1 ps of clock slew at TT (run 23). The rate select runs
from its port buffer to the mux in a chain of BUFx6f, a stage every 80 um, held
from the resizer like the mux cells that it drives. The mux
output's net is the root of the register tree, which the tree builder builds
for the top's flops with a BUFx24 at its root and BUFx12f below it. A trial on the placed top of run 14 put
the top flops at a mean of 548 ps with BUFx12f below the root, against 588 ps
with BUFx24 at every level. The legalizer can push a tree buffer across a bank
from a full channel, so every tree buffer that ends over 10 um from the centre
of its loads is put back on the nearest free site to it before the tree is
timed. Once that tree is built, the mux output also drives a root BUFx24 for
each partition, and each of those a chain of BUFx24 to its partition's
``core_clk`` pin, placed by script evenly and at most 100 um apart along a path
that turns 26 um inside the band, clear of the banks that reach into it.

A partition's flops sit their slow view's clock latency behind its
``core_clk`` pin (259 ps with the RVT tree of run 16), and their own spread is
about 33 ps. The tree step's estimate takes every clock wire at M5, while the
router runs the leaves on M2 and M3 and the chains on M4 to M7. On the release
1.0.1 layout (run 30) the latest top flop came 29 ps after its estimate, and
the partitions' latest flops 29, 24, 19 and 25 ps before theirs (ports 0 to 3).
The balance counts with these offsets. The register tree's root is padded with
BUFx2 until the latest top flop is 8.5 ps after the latest partition's flops,
and each partition's root is then padded with SLVT BUFx12f, about 12.5 ps a
cell, until its latest flops are within 6 ps of 8.5 ps ahead of the latest top
flop. This puts the partitions' 28.4 ps in the middle of the top's own spread.
With run 22's offsets and BUFx2 padding, one cell put ``u_port3`` 44.6 ps late
on release 1.0.1 and set its 97.6 ps of skew (run 30).

Every SRAM clock pin lies behind a clock gate in its wrapper, and a few dozen
groups of top flops lie behind gates of their own. Each gate is placed at its
loads after global placement, an SRAM gate beside its SRAM's clock pin and a
register group's gate at the centre of its flops. The tree step takes every
gate's CLK pin off the register net before the tree is built and hangs it on
the built register tree, on the net within 80 um that puts its loads where
they belong. The tree builder would balance a gated branch against the rest
only coarsely, and would put an SRAM gate on its macro tree with the
partitions. The gates take their SLVT twin (ICGx1_ASAP7_75t_SL), like the tree
buffers. At SS it is about 18 ps faster than the RVT cell into a BUFx12f (28
against 46 ps) and its output edge is about 15 ps shorter, so an SRAM gate
hangs one level nearer the leaves, and each gate tracks the SLVT tree from SS
to FF.

Each SRAM clock pin has a BUFx12f of its own beside it, driven by its gate. The
gate is fed from the register tree net whose arrival is nearest 90 ps plus the
gate's measured delay ahead of the mean top flop, so that the SRAM's clock comes
about 60 ps ahead of the top flops. This relieves the hold of its inputs. An
SRAM clock pin is 25 fF. Hung on the tree directly, two of them slowed one
branch so much that its flops came up to 100 ps after the rest (run 21), and an
ICGx1 alone would drive it at over 200 ps of slew.

The tree builder is given each register group's gated net and builds it a
subtree of its own. The latency of that subtree, from the gate's CLK pin to the
mean arrival of its flops, is first measured with a probe clock on that pin,
and the gate is hung on the register tree net whose arrival, plus 0.5 ps/um of
wire and that latency, puts its flops nearest the mean of the ungated top
flops. A gate joins a net at the tree buffer input nearest it, within 80 um,
and no net takes more than two gates, because gates piled on a few upper nets
slowed the whole tree. The BUFx2 padding at the tree's root takes no gate. The
gates move the tree's own arrivals, so the choice is made again three times on
the tree as hung. Only an early branch can be delayed, so a net that puts the
flops late costs three times as much as one that puts them early by the same
amount. BUFx2 cells are then inserted ahead of each early gate's CLK pin until
its flops' mean lies within 8 ps of the ungated mean. A gate left on the
register net, with its gated net not listed to the tree builder, became a sink
of the builder's macro tree and got no subtree (run 29), so the gates stay off
the tree until it is built.

The 48 ``tod`` registers are taken off the tree before it is built and get a
leaf of their own, an LVT BUFx24 at their centre, fed from the tree net within
80 um whose arrival lies one leaf stage ahead of the mean top flop. Left to the
tree builder, they hung on a branch whose last buffer but one drove a long wire
and came 139 ps after the port budget's reference register at sign-off
(run 20). The LVT leaf lies between its RVT twin, which put them past the port
skew limit, and its SLVT twin, which left 1.6 ps of their hold (run 24).

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Sinks, from the core mux output at SS (tree step, run 22, RVT)
     - Insertion delay
     - Skew
   * - top flops
     - about 480 to 550 ps
     -
   * - partition ``core_clk`` pins (259 ps inside, RVT tree)
     - about 285 ps
     -
   * - partition flops
     - about 510 to 545 ps
     -
   * - SRAM clock pins
     - about 60 ps ahead of the top flops
     -
   * - gated top flops
     - at the mean top flop
     -
   * - every core flop, both rates, flat
     - at most 595 ps
     - 100 ps
   * - rx flops, from ``rx_clk_P`` (174 ps inside, RVT tree)
     - at most 350 ps
     - 80 ps

Each ``rx_clk_P`` runs from its port to its rx test mux, beside the partition's
``rx_clk`` pin, west to east first. The clocks of ``u_port1`` and ``u_port2``
cross the die, about 205 um, and must reach the partition's pin within the
350 ps budget less the partition's own latency (174 ps with the RVT tree). Each
of them starts with a BUFx24 at its port and has one more halfway. Left to the
MAC's driver, the first 166 um reached the first buffer with 112 to 185 ps of
slew (run 21).

In ``scan_shift`` the core mux passes ``scan_clk`` into the same tree and
branches. Each rx test mux takes its scan input from the input net of the last
buffer of its partition's chain, so that the test mux stands in for that buffer
on the rx side and both pins have one stage after the shared path. Where the
``rx_clk`` pin still comes over 25 ps after the ``core_clk`` pin in shift (the
west partitions, whose test muxes are about 130 um from the tap), the
``core_clk`` pin is padded with a BUFx12f, and BUFx2 cells at the mux's scan
input bring an early ``rx_clk`` pin within 15 ps of it. Each
partition closes ``scan_shift`` hold with ``rx_clk`` anywhere from 40 ps before
to 40 ps after ``core_clk``: 40 ps more hold and setup uncertainty on the paths
between the two clocks, and none on the paths inside either domain, whose flops
share one clock pin. The flat timing run checks the pair.

Setup and hold are repaired in each mode in turn, ``func_10g``, ``scan_shift``
and ``func_25g``, each in a session of its own, once after the tree and again
after global routing, and every mode is then timed again. 25G comes last
because its setup is the tightest. Hold in both rates is repaired with buffers,
not delay cells. A delay cell slows about 2.9 times from FF to SS against 2
times for a buffer, and on the ``tod`` inputs, whose budget leaves about 280 ps
at SS for a path that needs about 95 ps at FF, delay cells could not meet both.
The routed top then goes through an ECO stage in passes, each with the same
order of modes and the extracted parasitics of the last routed layout, and only
the nets whose pins changed are routed again. A pass repairs a mode only where
it reads under 15 ps of setup or 3 ps of hold, or where a pin breaks a slew or
capacitance limit, and then repairs to 25 ps of setup and 5 ps of hold. Hold is read
again after a setup repair, and repaired in the same session where that repair
took it under the bar.
Sign-off's extraction read 16 to 18 ps less setup than the ECO's own estimate
on the release layout (run 24). The next pass starts from the routed result,
because until they are routed the nets that a pass makes are timed on an
estimate. The stage ends when a pass finds nothing to repair, after three
passes at most. Hold at the ports is repaired against the reference register
that sign-off picks one corner at a time, and a net that repair leaves over
300 ps of slew gets a second driver for its far loads. After each setup repair
the nets that kept their pins take their routed parasitics again, and a net
changed only by VT swaps in place keeps its wires. The cells that the floorplan
and the tree step hold (clock muxes and port buffers) and their nets
are left alone.

Every hold repair also takes a margin on the paths across the partition
boundaries. A partition's Liberty view has one clock-to-output arc, its late
arrival, which the top also uses as the early launch, and its input checks
carry neither the partition's own OCV nor the slew of the clock at its pins.
Flat timing of run 21 found hold on these paths 14 to 18 ps worse than the
views at SS and 10 to 13 ps worse at FF. Hold is therefore repaired with an
early derate of 0.90 on the partitions' arcs, which follows the error with the
length of the arc, and 15 ps more hold uncertainty at their clock pins.

Clock gating
============

Every SRAM clock pin, and every group of top flops that loads on one shared
enable and is idle in most cycles, is clocked through an integrated clock gate,
the kit's ``ICGx1`` behind the wrapper ``clock_gate``. The gate's latch is
transparent while the clock is low and closes at the rising edge, so the gated
clock has a rising edge exactly in the cycles whose edge finds the enable high.
Its test pin takes ``scan_en``. The partitions gate their own registers the
same way and are unchanged.

The kit's SRAM views charge 1.345 pJ on each edge of each clock pin, whatever
the enables, and release 1.0.1 drew 106.0 mW at SS in ``func_25g``, 83.2 mW of
it in the macros (sign-off of run 27, estimate). The 14 SRAM clock pins took
about 3.15 mW each at 1.171875 GHz, 44.1 mW in all. On the bench's sustained
workload they see an access in 0.1% to 11.1% of cycles, 3.6% over all 14
(run 28), so the SRAM gates are expected to save about 42.5 mW (estimate, on
the typical-only views). The 2 mW that sign-off adds for each SRAM is fixed and
stays.

SRAM gates
----------

Each SRAM wrapper holds the gate of its macro's clock pin: ``u_gate`` in
``sram_256x128``, ``sram_2048x39`` and ``sram_256x32``, and ``u_read_gate`` on
``rclk`` and ``u_write_gate`` on ``wclk`` in ``regfile_128x64``. The gate's
enable is the wrapper's own access enable, which the macro also samples at the
same edge, so the macro's clock pin has an edge in the access cycle itself and
in no other. Read data is held between accesses instead of going unknown
(after a write it holds the last read, and before the first read after
power-up it is undefined), and nothing reads it outside the cycle after a read.
The register files' read and write ports now have gates of their own, so their
two clock edges no longer share one net. A read of the word being written in
the same cycle returns the old word in the macro's model, and the views do not
say what the macro does. Frame operations never use such a read, since the
read-modify-write loop forwards the result of an older operation on the same
meter instead. Only a configuration write of a meter's state can meet a frame's
read of it, and the interface leaves the order of those two free.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 16 16

   * - Macro instance
     - Pin
     - Enable and its source
     - Access share, workload / rate10g
     - Saving at SS, ``func_25g``
   * - ``u_lookup.u_fdb.g_bank[0..3].u_bank.u_sram``
     - clk
     - bank ``enable`` register
     - 3.5% to 4.4% / 4.0% to 5.4%
     - 3.03 mW each
   * - ``u_lookup.g_bank[0..1].u_sf_sram``
     - clk
     - ``sf_enable`` register of the issue stage
     - 5.0% / 5.8%
     - 2.99 mW each
   * - ``u_lookup.g_bank[0..1].u_vlan_sram``
     - clk
     - ``vlan_enable`` register of the issue stage
     - 9.5% and 11.1% / 17.6% and 18.5%
     - 2.85 and 2.80 mW
   * - ``u_meter.u_parameters``
     - clk
     - ``s0_valid``, ``s0_bucket`` and ``s0_param_write`` registers, two gates
     - 1.4% / 2.2%
     - 3.11 mW
   * - ``u_meter.u_state_even``, ``u_meter.u_state_odd``
     - rclk
     - ``s0_valid``, ``s0_bucket`` and ``s0_meter[0]`` registers, two gates
     - 0.1% / 0.1%
     - 3.15 mW each
   * - ``u_meter.u_state_even``, ``u_meter.u_state_odd``
     - wclk
     - ``s7_write`` and ``stage_meter[7][0]`` registers, one gate
     - 0.6% / 1.1%
     - 3.13 mW each
   * - ``u_gate.u_list``
     - clk
     - ``access_valid`` register
     - 1.2% / 2.1%
     - 3.12 mW

Every SRAM enable leaves a register and passes at most two gates, so no
request moves. The lookup budget of 22 cycles and the 32 cycles at the east
edge are unchanged. The enable's setup is checked at the gate's own clock pin,
which lies one gate and one BUFx12f ahead of the macro's pin, about 133 ps
ahead of the mean top flop at SS, and the gate's setup of about 82 ps is longer
than the macro's 50 ps. An enable launched by a top flop therefore has about
613 ps after its launch edge, about 105 ps less than the macro's own inputs,
and hold at FF has about 115 ps to spare (estimate, RVT gate).

Register-group gates
--------------------

Each register-group gate clocks a group of top flops that share one load
condition, and the flops then load on every gated edge, so the hold
multiplexer in front of them goes. Groups were taken where at least 16 flops
share a load condition that is true in a small share of cycles (run 28). The
gate's enable is that load condition, together with the reset of a group that
takes one.

.. list-table::
   :header-rows: 1
   :widths: 38 32 10 20

   * - Gate (under ``oita_ifp``)
     - Enable
     - Flops
     - Enable share, workload
   * - ``u_lookup.u_fdb.u_learn_queue.g_entry[0..7].u_entry_gate``
     - that entry written (its column selected, row match)
     - 71 each
     - 0.22% to 0.23%
   * - ``u_lookup.u_fdb.g_lookup[0..3].u_lookup.g_entry[0..1].u_entry_gate``
     - request accepted into that entry
     - 69 each
     - 0.23% to 0.27%
   * - ``u_lookup.u_fdb.u_config_queue.g_entry[0..1].u_entry_gate``
     - configuration accepted into that entry
     - 75 each
     - none on the workload
   * - ``u_lookup.g_request[0..3].u_request_queue.u_head_gate``,
       ``u_second_gate``
     - head or second entry loaded
     - 99 each
     - 0.46% to 0.54%, and none
   * - ``u_lookup.u_issue.u_pair_gate``
     - ``grant_go``
     - 101
     - 1.9%
   * - ``u_lookup.u_issue.u_sf_data_gate``, ``u_vlan_data_gate``
     - table write accepted, or a clear starts
     - 91, 17
     - 0.02%, 0.01%
   * - ``u_lookup.u_stage_gate``
     - ``pair_hold``
     - 102
     - 1.9%
   * - ``u_lookup.g_compare[0..1].u_compare.u_row_a_gate``, ``u_result_gate``
     - ``compare_a``, ``compare_b``
     - 28 and 36 each
     - 1.9%
   * - ``u_lookup.u_vlan_filter.u_result_gate``
     - ``compare_a``
     - 18
     - 1.9%
   * - ``u_lookup.u_merge.u_result_fifo.g_entry[0..2].g_gated.u_entry_gate``
     - entry pushed or shifted
     - 67 each
     - 1.9%, none, none
   * - ``u_lookup.u_merge.u_response_gate``
     - ``go``
     - 60
     - 1.9%
   * - ``u_meter.u_config_gate``
     - parameter or state write accepted
     - 137
     - 0.04%
   * - ``u_gate.g_engine[0..7].u_change_gate``, ``u_next_gate``
     - step or restart, and list word returned to that engine
     - 53 and 37 each
     - none on the workload
   * - ``u_gate.u_write_gate``
     - ``gcl_write_valid``
     - 40
     - none on the workload
   * - ``u_config.u_header_gate``, ``u_payload_gate``, ``u_command_gate``
     - configuration word taken (header, payload), command ready
     - 20, 128, 157
     - 0.07%, 0.29%, 0.07%
   * - ``u_config.u_aging_step_gate``, ``g_gate_base[0..7].u_base_gate``
     - reset, or a write to that register
     - 32, 48 each
     - reset only

These 69 gates clock 4,398 of the top's flops in the RTL (4,381 of 9,745
after synthesis, which merges 13 of the command registers and removes 4 unused
address bits). The timer charges an idle flop about 0.97 fJ a cycle at its
clock pin at SS, so the flops' clock pins account for about 5.0 mW, and the
leaf wires and buffers below the gates for more. Less the gates' own 0.14 mW,
the register-group gates are expected to save at least 4.8 mW (estimate).

An enable of a register group has about 180 ps less time than the hold
multiplexer's select had, because it must meet the gate's setup at a clock pin
ahead of its flops by the gate and its subtree. Each enable's slack is read at
the tree step and after routing, and a group whose enable cannot meet it takes
its enable from a register or stays ungated.

The maintenance engine's stage registers keep their load enables without a
gate, since those enables are true in 98.8% to 99.99% of cycles (run 28). The
meter's stage registers, the top's input, ``tod`` and output registers, the
reset pipes and the clock mux load in every cycle and are not gated. The aging
scanner has no group of 16 flops on one enable.

Modes, resets and rate switches
-------------------------------

In both rates ``scan_en`` is low by case analysis and each gate follows its
enable. In ``scan_shift`` ``scan_en`` is high and every gate is open, so every
flop shifts and the SRAMs are clocked in every shift cycle, as in release
1.0.1. In capture, with ``test_mode`` high and ``scan_en`` low, the gates follow
their enables. A group that takes a synchronous reset or clear has that reset
in its gate's enable, so that the reset still reaches its flops. The SRAM gates
carry no reset term, since the tables are cleared by writes after reset.

A rate switch is made with traffic quiesced through the glitch-free mux, whose
output stays low between the last edge of one PLL clock and the first of the
other. The gate engines and the aging scanner keep running through a switch,
so some enables do change across it. The gate's latch is transparent through
that low phase, which with the high phase before it lasts at least 1,067 ps,
longer than a core_hi period, so an enable set after the last edge before the
switch meets its setup at the first edge after it, and no gate can cut a pulse
short.

Every gate enable is 0 or 1 from the first cycle of reset, so that no gated
group is clocked with an unknown enable. The four-state simulation shows it.

Place in the tree
-----------------

Every gate's clock pin is taken off the register net before the tree builder
runs, so that the builder neither treats it as a leaf nor balances the SRAM
pins onto the flops. Each SRAM gate is placed beside its macro's clock pin,
drives it through a BUFx12f of its own, and has its clock pin hung on the
register tree, within 80 um, at the net whose arrival puts the macro's pin about
60 ps ahead of the mean top flop, as before. Each register-group gate is placed
at the centre of its flops and drives them through a subtree of its own that
the tree builder builds from the gated net, with at least one buffer, since an
ICGx1 alone drives 28 flops at about 350 ps of slew. Its clock pin is then hung
on the register tree, within 80 um, at the net whose arrival puts that
subtree's flops at the mean top flop or, failing that, early rather than late.
An early branch is delayed by BUFx2 cells ahead of the gate's clock pin, and
its enable check moves with them. The gates take their SLVT twin in the
tree step, like the mux gates, so that they scale from FF to SS with the SLVT
tree buffers.

The gates' enable checks, setup and hold at ``ENA``, are timed in every mode
and corner, and none is excepted. OpenSTA passes no rising edge through a gate
whose test pin or enable is held by case analysis, and the registers behind it
then go untimed. In ``scan_shift`` the constraints therefore hold ``scan_en``
high at the scan flops' select pins, found by query, and leave the gates' test
pins free, in the flow's sessions and at sign-off alike. Left free at the port,
``scan_en`` would also open the functional paths under ``scan_clk``, among them
the receive-to-core crossings, and the flow would repair hold that no mode
needs.

Test
====

Scan chains stay within one clock domain. There are 20 chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - rx chains
     - Core chains
     - Pins
   * - each partition
     - 1
     - 3
     - ``scan_in[4P+3:4P]``, ``scan_out[4P+3:4P]``
   * - top
     - 0
     - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``

Flops are swapped to SDFH and stitched by location with an odb script, because
``scan_replace`` fails on ASAP7. The reset synchronizers and the clock-mux flops
are left out of the chains. Clock gates take ``scan_en`` on their test pin. The
chain lengths follow from the flop counts measured at the first synthesis.

In ``scan_shift`` the constraints hold ``scan_en`` high at the scan flops'
select pins and leave the clock gates' test pins free (Clock gating), in the
flow's repair sessions, the ECO passes and at sign-off alike, so that the shift
paths through the gated registers are timed and get their hold repair.

Every mode holds ``test_mode`` by case analysis, so the resizer never buffers
its net, which spans about 450 um to the five clock muxes and the four
partition pins. The tree step gives it a BUFx12f at the pin and a chain of
BUFx24, one every 80 um, to each group of loads, and gives each scan input's
port buffer a BUFx6f, since both rates hold ``scan_in`` by case analysis too.

Clock gate checks
-----------------

A clock gate held open changes no output of the block, because a gated SRAM
only gets more clock edges and a gated register group loads the value it would
have held. A second build of the testbench therefore compiles
``checks/clock_gate_checks.sv``, which binds a check into every instance of the
modules below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Check
     - Bound into
     - Clock
     - Access or load
   * - cycle check
     - SRAM wrappers
     - macro clock pin (``clk``, or ``rclk`` and ``wclk``)
     - the macro's own ``ce_in``, ``ren_in`` or ``wen_in``
   * - cycle check
     - each top unit with a gated register group
     - ``gclk`` of the group's gate
     - the group's load condition and any reset it takes, computed again
       from the unit's signals, never from the gate's enable
   * - macro pin check
     - macro models
     - macro clock pin
     - the macro's own enable pin

While ``scan_en`` is low, and once the core reset has been low for four edges,
a cycle check requires exactly one rising edge of the gated clock in each core
cycle with an access or load and none in any other cycle. Edges are counted on
the gated clock and judged at the falling core edge. The macro pin check
requires the macro's enable to be high at every rising edge of its clock pin
after the first release of ``core_rst_n``. A fault prints ``BENCH FAIL clock
gate`` with the check's instance and raises ``$error``, which stops the run.
The checks cover 83 gated clocks and 14 macro pins, and every run prints the
counts that it bound in a ``note:`` line.

The main testbench must not reach inside the design, because sign-off also runs
it on the netlists, so the checks are not in the bench files of ``design.json``
and ``tb/run_bench.sh`` does not compile them. The sign-off configuration runs
them as an extra bench of the same top with all 12 runs, which the coverage and
mutant checks run and the bench and gate-level checks do not. Sign-off
flattens the top for its mutants, which leaves no wrapper or unit instance for
a cycle check to bind into. Only the macro pin checks run in those builds,
because the macros stay instances and the check reads nothing but the macro's
pins and the top ports ``core_rst_n`` and ``scan_en``. There they catch a gate
held open, and a gate held shut stops the macro's reads or writes, which the
testbench's data checks see. The note line of such a run reports that no cycle
check was bound. No gate-level run compiles the checks.

``checks/clock_gate_plant.sh`` (``make clock-gate-plant``, and in CI) forces the
meter parameter SRAM's gate enable to 1 and the enable of the port 0 lookup
request queue's head gate to 0, runs the workload test for each and fails
unless the expected checks report the fault.


Derivation of sizes and margins
===============================

Outline sizes
-------------

The cell area is planned at 0.15 um\ :sup:`2` a cell, with each flop counted
at its scan flop (SDFHx1, 0.3645 um\ :sup:`2`, against 0.2916 um\ :sup:`2` for
DFFHQNx1). Without that 0.073 um\ :sup:`2` a flop, a partition placed at 58%
would start near 62%. The SRAM areas are those of the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um\ :sup:`2`)
     - Outline (um)
   * - partition cells, 12,000 x 0.15
     - 1,800
     -
   * - partition core, 1,800 / 0.58
     - 3,103
     - 49.8 x 62.3
   * - top cells, 44,375 x 0.15
     - 6,656
     -
   * - SRAMs, 7 x 16.72 x 84, 2 x 20.33 x 166.6, 8.36 x 42, 2 x 8.36 x 33.6
     - 17,518
     -
   * - four partition outlines
     - 12,414
     -
   * - top core, 36,588 / 0.53
     - 69,030
     - 235.0 x 293.8
   * - partition outline from the first synthesis (core)
     - 3,359
     - 51.8 x 64.8
   * - top outline from the first synthesis (core)
     - 72,118
     - 240.2 x 300.2

Latency budget
--------------

A 64-bit word reaches the core every 3 core cycles at 25G (2.56 / 0.853333 ns)
and every 5 at 10G (6.4 / 1.28 ns). Word 3 is the lower half of the second 64-bit
word, so it leaves the FIFO at cycle 4 or 6. Hashing and the request register
take two more cycles. The top answers in 12 cycles from its input port to its
output port, and the partition's input register adds one, which gives 13. The
longest wait under contention is at a stream-filter bank, where each port reads
two rows on consecutive cycles, so that four ports take eight cycles and the
last starts six cycles late. That gives 19. With the descriptor register the
result is ready at cycle 26 (25G) or 28 (10G), 6 or 4 cycles before the first
word leaves at 32. A response at the assertion limit of 22 would still be
registered at cycle 31 at 10G.

The end-of-frame path is tightest for a minimum frame whose 16 words leave the
FIFO on consecutive cycles. Its request waits for the start-of-frame response.
The partition registers the response at its pin, marks the slot ready in the
next cycle, registers its choice among the ready slots and then registers the
request at its pin, so the request leaves 4 cycles after the response, at cycle
29 or 31 under contention. The end-of-frame response then comes by cycle 43 or
45. The partition registers it and puts the colour into the status register in
the next cycle, so a response at cycle 45 is the latest that still leaves with
the last word at cycle 47. That leaves 2 cycles to spare at 25G and none at
10G. A longer frame sends its request 4 to 5 cycles after its last word has
left the FIFO, and its response comes 13 cycles or more before that word
reaches the east edge.

Setup uncertainty
-----------------

The setup uncertainty is 3% of each period. At 25G it leaves 827.7 ps of the
core period for the clock-to-output, logic, wire and setup of a path, which is
about 12 to 14 gate levels at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Period (ns)
     - Uncertainty (ps)
   * - core, 25G
     - 0.853333
     - 25.6
   * - core, 10G
     - 1.28
     - 38.4
   * - rx, 25G
     - 2.56
     - 76.8
   * - rx, 10G
     - 6.4
     - 192
   * - scan
     - 10
     - 300

Clock-mux pulse threshold
-------------------------

1,000 switches each way in RTL simulation, with traffic quiesced, must show no
output pulse shorter than half a core_hi period. Half the period is 426.6665 ps.
The simulator rounds every clock phase to its time precision, so a normal phase
can measure one step short, and the threshold is half the period less one time
step. At a precision of 1 fs the test fails on a pulse shorter than 426.6655 ps.

Receive FIFO
------------

The reader takes an entry every two core cycles, faster than the MAC writes in
either mode, so the FIFO only fills while the MAC clock outruns the core. The
writer sees an entry as used until the read pointer has come back through two
rx_clk stages, a round trip of about five rx_clk cycles. Eight entries cover that
with room to spare, and Gray pointers need a power of two. Full is reported with
one entry left, because a frame cut by an overflow must still get its errored
last word.

Slots
-----

A minimum frame takes its slot as its first word leaves the FIFO (cycle 0), and
the slot is free again at cycle 46, one cycle before the last word leaves the
east edge, so the frame holds it for 46 cycles. At one minimum frame every 16
cycles that needs three slots. A longer frame of n words holds its slot for n +
30 cycles and the next frame cannot start for n cycles, so three slots are
enough for every frame of 64 bytes or more. ``SLOTS`` = 6, set by the sizing
rule, leaves three spare.

Meter timestamp and sweep
-------------------------

A meter stores ``tod[21:6]``, 16 bits in units of 64 ns, so its elapsed time
wraps after 2^16 x 64 ns = 4.19 ms. The sweep visits one meter every 1,024 core
cycles, so every meter is refreshed each 262,144 cycles: 224 us at 25G and
336 us at 10G, 12.5 times inside the wrap at the slower rate.

Aging rate
----------

The scanner sweeps the 256 rows of one bank before it moves to the next, and a
visit reads and then writes its row, which takes two cycles of that bank. The
engine therefore makes at most one visit every 2 core cycles, and this is the
shortest step that aging follows exactly: 1.71 ns at 25G and 2.56 ns at 10G. A
visit spends about seven cycles between being taken and being written, so four
visits in flight keep up with that rate. The visit times are compared with
``tod`` over four cycles, and a visit is written within 16 core cycles after
``tod`` passes its time while nothing else uses the bank being swept.

Lookups, learning and commands in the swept bank take cycles from aging. At one
frame every 16 cycles on each port, lookups take one cycle in eight of every
bank and learning one in four, and a lookup that takes the bank of a waiting
write makes the younger operations read again. A step of 8 core cycles or more
is followed at that load. When visits fall due faster than the engine can make
them, they wait and are made later in order, and none is skipped. The scanner
catches up once the load falls, and until then aging runs slower than
programmed, so stations live longer. The scanner counts up to 12 visits that
are due and not yet written. Beyond that it stops stepping its visit times,
which only delays the count.

Time of day
-----------

``tod`` counts nanoseconds in 48 bits and wraps after 2^48 ns, about 78 hours.
Gates and aging compare times by their difference modulo 2^48, and meters by the
difference of their 16-bit timestamps, so the wrap needs no special handling.

``tod`` may also step, and aging, meters and gates take a step as elapsed time.
After a forward step the scanner makes every visit that has fallen due, one
every 2 core cycles at most, and skips none. A step of 4 x 1,024 aging steps or
more can therefore age out every learned station, while static entries stay. A
step of 4.19 ms or more wraps a meter's 16-bit elapsed time, so the meter
refills for the step modulo 4.19 ms. A gate runs its list forward an entry at a
time until it has caught up with ``tod``. After a backward step, aging visits
and gate changes wait until ``tod`` reaches their times again, and a meter sees
an elapsed time of 4.19 ms less the step.

Scan-shift clock window
-----------------------

The top matches the two clock pins of each partition within 30 ps, and each
partition closes hold for 40 ps either way. The 10 ps between the two figures is
left for on-chip variation on the separate branches at the top.


References
==========

- "An Embedded Networking SoC for purely Ethernet MANs/WANs", Th. Orphanoudakis,
  G. Kornaros, I. Mavroidis, A. Nikologiannis, I. Papaefstathiou, sections 3.1
  and 4.3.
- MEF 10.3, "Ethernet Services Attributes Phase 3", section 12 (Bandwidth
  Profiles).

==================
Oita-IFP interface
==================

Oita-IFP takes frames from four MACs as 64-bit words on the west edge and hands
them to the queue manager as 32-bit words on the east edge, each frame with a
result descriptor on its first word and a status on its last. The host writes
the tables and registers with configuration frames on port 0. Index P in a port
name is the port number, 0 to 3, and partition ``u_portP`` serves port P, which
is switch port P in every port vector.


Top ports
=========

The top module is ``oita_ifp``. "core" in the clock column is the selected core
clock, ``core_hi_clk`` at 25G or ``core_lo_clk`` at 10G.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk_P``
     - in
     - 1
     -
     - receive clock from MAC P, 390.625 MHz at 25G, 156.25 MHz at 10G
   * - ``rx_rst_n_P``
     - in
     - 1
     - asynchronous
     - reset of port P's receive domain, active low
   * - ``rx_data_P``
     - in
     - 64
     - ``rx_clk_P``
     - frame data, first byte on the wire in bits 63:56
   * - ``rx_valid_P``
     - in
     - 1
     - ``rx_clk_P``
     - a word is present
   * - ``rx_sop_P``
     - in
     - 1
     - ``rx_clk_P``
     - first word of a frame
   * - ``rx_eop_P``
     - in
     - 1
     - ``rx_clk_P``
     - last word of a frame
   * - ``rx_err_P``
     - in
     - 1
     - ``rx_clk_P``
     - with ``rx_eop_P``, the MAC found the frame bad
   * - ``rx_empty_P``
     - in
     - 3
     - ``rx_clk_P``
     - with ``rx_eop_P``, unused bytes at the low end of the last word
   * - ``tx_data_P``
     - out
     - 32
     - core
     - frame data, first byte in bits 31:24
   * - ``tx_valid_P``
     - out
     - 1
     - core
     - a word is present
   * - ``tx_sop_P``
     - out
     - 1
     - core
     - first word of a frame
   * - ``tx_eop_P``
     - out
     - 1
     - core
     - last word of a frame
   * - ``tx_empty_P``
     - out
     - 2
     - core
     - with ``tx_eop_P``, unused bytes at the low end of the last word
   * - ``tx_desc_P``
     - out
     - 33
     - core
     - result descriptor, valid with ``tx_sop_P``, else 0
   * - ``tx_status_P``
     - out
     - 5
     - core
     - frame status, valid with ``tx_eop_P``, else 0
   * - ``tod``
     - in
     - 48
     - core
     - time of day in nanoseconds, which may step (*Oita-IFP specification*,
       section Time of day)
   * - ``core_hi_clk``
     - in
     - 1
     -
     - core clock for 25G, 1.171875 GHz
   * - ``core_lo_clk``
     - in
     - 1
     -
     - core clock for 10G, 781.25 MHz
   * - ``core_clk_sel``
     - in
     - 1
     - asynchronous
     - 0 selects ``core_hi_clk``, 1 selects ``core_lo_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the core domain, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at every clock root and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs, bits 4P+3 to 4P for partition P, bits 19 to 16 for the top
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs, numbered as ``scan_in``, tied low in the RTL


Frames
======

West edge
---------

A MAC presents one 64-bit word per ``rx_clk_P`` cycle with ``rx_valid_P``
asserted, in consecutive cycles from ``rx_sop_P`` to ``rx_eop_P``, and may pause
only between frames. A pause inside a frame is outside this interface, because a
frame whose third word comes more than about 25 core cycles after its first
misses its lookup window and leaves with a late descriptor. Byte 0 of a word
(first on the wire) is in bits 63:56 and byte 7 in bits 7:0. The frame length
counts every byte from DA to FCS and must be at most 16,383. There is no
backpressure.

``rx_clk_P`` may run at up to half the core clock, which the rated load of one
minimum frame every 16 core cycles needs. A faster clock can fill the FIFO.

When a receive FIFO fills, the rest of the frame is cut. The FIFO takes one more
word, marked as the last and errored, and then drops words until the next start
of frame. The cut frame leaves the east edge with ``tx_eop_P`` on that word and
status error set. The data and ``tx_empty_P`` of that word are not specified.
A frame that starts while the FIFO is still full is lost whole or cut to one
errored word.

East edge
---------

Each 64-bit word leaves the receive FIFO as two 32-bit words on consecutive core
cycles, upper half first. If the last 64-bit word has ``rx_empty_P`` of 4 or
more, only its upper half is sent, with ``tx_empty_P`` = ``rx_empty_P`` - 4.
Otherwise ``tx_empty_P`` = ``rx_empty_P``.

Every word leaves the east edge exactly 32 core cycles after it left the receive
FIFO, gaps included, so a frame keeps the spacing it had at the FIFO exit. The
time from a word's ``rx_clk_P`` edge at the pins to its FIFO exit depends on the
phase of the two clocks. It is counted from the edge on which the MAC launches
the word, one cycle before the edge that samples it. While the FIFO is not
backed up it lies between one ``rx_clk_P`` cycle plus two core cycles and three
``rx_clk_P`` cycles plus six core cycles. Nothing in the frame data is changed.

The 32-bit words are numbered from 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - w0
     - DA[47:16]
   * - w1
     - {DA[15:0], SA[47:32]}
   * - w2
     - SA[31:0]
   * - w3
     - {TPID or EtherType, TCI or first payload bytes}

A frame is tagged when w3[31:16] is 0x8100. Its PCP is then w3[15:13] and its
VID w3[11:0]. An untagged frame takes the port's PVID and PCP 0.

Descriptor
----------

.. list-table:: ``tx_desc_P``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - port vector, bit n for switch port n
   * - 16
     - drop
   * - 19:17
     - reason
   * - 20
     - stream hit
   * - 29:21
     - stream handle, {bank, row} of the stream-filter entry
   * - 32:30
     - internal priority

When drop is 1 the port vector is 0, and the stream and priority fields are not
specified. When stream hit is 0 the handle is not specified.
The internal priority is the IPV of the stream's gate when the stream has a gate
and its current entry has a valid IPV. Otherwise it is the frame's PCP.

.. list-table:: Reasons
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Name
     - Cause
   * - 0
     - none
     - forwarded, or a frame that ended before word 3 left the FIFO
   * - 1
     - disabled
     - forwarding enable is 0, the port is disabled, or a clear is running
   * - 2
     - no slot
     - no free in-flight slot at start of frame, or a start-of-frame request
       too soon after the previous one (see Start-of-frame request)
   * - 3
     - VLAN
     - the VID entry is invalid, or the ingress port is not a member
   * - 4
     - gate
     - the stream's gate is closed at lookup
   * - 5
     - no destination
     - the vector is empty once the ingress port is removed
   * - 6
     - configuration
     - a configuration frame, consumed on port 0
   * - 7
     - late
     - no lookup response by the time the first word leaves (an RTL assertion
       rules it out)

When several causes apply, the partition's come first, in the order 2, 6, 1 (port
disabled). The top's follow in the order 1 (forwarding disabled or clear), 3, 4,
5.

Status
------

.. list-table:: ``tx_status_P``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 1:0
     - meter colour, 0 green (also when not metered), 1 yellow, 2 red
   * - 2
     - oversize, the stream's maximum size is not 0 and the length exceeds it
   * - 3
     - error, ``rx_err_P``, a FIFO overflow cut, or a frame ended by an rx reset
   * - 4
     - discard, the frame is a runt, red or oversize

A frame under 64 bytes is a runt. It gets discard, no end-of-frame request, no
learning and no metering. A frame that ends before its word 3 has left the FIFO
sends no lookup request, and its descriptor has drop 1, reason 0 and vector 0,
or reason 1 when its port is disabled, since the port's own reasons come first.


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
reaches the logic through a synchronizer and, for the core, a reset pipeline
into the partitions, so it takes effect a few cycles after its input changes.
Once the core reset has taken effect, every east output is 0 until frames arrive
after its release. A frame is accepted or ignored whole, as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame start at the west edge
     - Outcome
   * - while ``core_rst_n`` or ``rx_rst_n_P`` is low, from 5 ``rx_clk_P``
       cycles and 12 core cycles after it fell
     - ignored
   * - within 5 ``rx_clk_P`` cycles and 12 core cycles after the later of the
       two rises
     - accepted or ignored
   * - later
     - accepted

A frame that is open when a reset takes effect is cut, including one that began
just after the reset fell. An rx reset makes the core side end that port's open
frame with an errored last word. The data and ``tx_empty_P`` of that word and
the frame's descriptor are not specified. A core reset ends every frame in
flight without a last word. The effects of each reset on the tables and
registers are given in the *Oita-IFP specification*, section Resets.


Partition ports
===============

The partition module is ``ifp_port``, with parameter ``SLOTS`` (3 to 6). Every
core-domain port is registered next to its pin. On the west and east edges the
ports are those of the top without the index.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     -
     - receive clock, from the top's rx test mux
   * - ``rx_rst_n``
     - in
     - 1
     - asynchronous
     - raw receive reset from the MAC, active low
   * - ``rx_data``, ``rx_valid``, ``rx_sop``, ``rx_eop``, ``rx_err``,
       ``rx_empty``
     - in
     - 64, 1, 1, 1, 1, 3
     - ``rx_clk``
     - as the top's ``rx_*_P``
   * - ``tx_data``, ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_empty``,
       ``tx_desc``, ``tx_status``
     - out
     - 32, 1, 1, 1, 2, 33, 5
     - ``core_clk``
     - as the top's ``tx_*_P``
   * - ``core_clk``
     - in
     - 1
     -
     - core clock from the core tree
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, active low, already synchronized and pipelined by the top
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the receive reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - one rx chain and three core chains
   * - ``cfg_accept``
     - in
     - 1
     - static
     - strap, 1 on port 0 only, enables the configuration relay
   * - ``sreq_*``
     - out
     - 118
     - ``core_clk``
     - start-of-frame request
   * - ``srsp_*``
     - in
     - 61
     - ``core_clk``
     - start-of-frame response
   * - ``ereq_*``
     - out
     - 107
     - ``core_clk``
     - end-of-frame request
   * - ``ersp_*``
     - in
     - 7
     - ``core_clk``
     - end-of-frame response
   * - ``cfgw_*``
     - out
     - 35
     - ``core_clk``
     - configuration words
   * - ``preg_*``
     - in
     - 14
     - ``core_clk``
     - port register writes


Lookup buses
============

Every bus runs on ``core_clk``, carries at most one transfer a cycle and has no
backpressure. A request and its responses carry the slot number and the slot's
generation bit. The partition ignores a response whose generation does not match
the slot's current one. The partition takes a response from the cycle after its
request. The latencies are given in the *Oita-IFP specification*, section
Latency.

Start-of-frame request
----------------------

Sent for every frame that got a slot and whose word 3 has left the FIFO, as long
as the port's previous request was sent at least 8 core cycles earlier. The top
queues two requests a port and shares one lookup every 2 cycles among the four
ports, so closer requests could overflow its queue. A frame whose request would
come sooner gets none. It leaves the east edge with drop 1, reason 2 and vector
0, sends no end-of-frame request and is neither learned nor metered. Only a
frame of fewer than 8 words (a runt, or a frame cut by a FIFO overflow) can be
followed that closely.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``sreq_valid``
     - 1
     - request present
   * - ``sreq_slot``
     - 3
     - slot number
   * - ``sreq_gen``
     - 1
     - slot generation
   * - ``sreq_da``
     - 48
     - destination address
   * - ``sreq_vid``
     - 12
     - VID, from the tag or the PVID
   * - ``sreq_pcp``
     - 3
     - PCP, 0 when untagged
   * - ``sreq_fdb_index``
     - 18
     - {half 1 index, half 0 index} of key {VID, DA}
   * - ``sreq_sf_rows``
     - 32
     - {bank 1 row B, bank 1 row A, bank 0 row B, bank 0 row A} of key
       {DA, VID, PCP}

Start-of-frame response
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``srsp_valid``
     - 1
     - response present
   * - ``srsp_slot``, ``srsp_gen``
     - 3, 1
     - as in the request
   * - ``srsp_vector``
     - 16
     - port vector
   * - ``srsp_drop``, ``srsp_reason``
     - 1, 3
     - drop and reason
   * - ``srsp_stream_hit``, ``srsp_stream``
     - 1, 9
     - stream hit and handle
   * - ``srsp_prio``
     - 3
     - internal priority
   * - ``srsp_meter_hit``, ``srsp_meter``
     - 1, 8
     - the stream has a meter, and its number
   * - ``srsp_max_size``
     - 14
     - maximum frame size in bytes, 0 for no limit

End-of-frame request
--------------------

Sent after the frame's last word has left the FIFO and its start-of-frame
response has arrived, only if learn or meter hit is 1, and never for a runt. It
comes 4 core cycles after the start-of-frame response when the response
arrives after the last word has left the FIFO, and 4 to 5 core cycles after the
last word leaves the FIFO when the response arrived earlier or in the same
cycle.
Learn is 1 when the port and its learning are enabled, the frame ended without
error, is not a runt and is not a configuration frame, and the SA is unicast
(SA bit 40 is 0).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``ereq_valid``
     - 1
     - request present
   * - ``ereq_slot``, ``ereq_gen``
     - 3, 1
     - slot and generation
   * - ``ereq_learn``
     - 1
     - learn the source
   * - ``ereq_sa``, ``ereq_vid``
     - 48, 12
     - source address and VID
   * - ``ereq_fdb_index``
     - 18
     - {half 1 index, half 0 index} of key {VID, SA}
   * - ``ereq_meter_hit``, ``ereq_meter``
     - 1, 8
     - meter the frame, and the meter number
   * - ``ereq_length``
     - 14
     - frame length in bytes

End-of-frame response
---------------------

Sent only for a request with meter hit.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Width
     - Meaning
   * - ``ersp_valid``
     - 1
     - response present
   * - ``ersp_slot``, ``ersp_gen``
     - 3, 1
     - as in the request
   * - ``ersp_colour``
     - 2
     - meter colour

Configuration words
-------------------

Used only where ``cfg_accept`` is 1, for frames with w3[31:16] = 0x88B5.
``cfgw_valid`` marks each of w4 to w8 on ``cfgw_data[31:0]`` as it leaves the
FIFO. One cycle with ``cfgw_end`` = 1 follows, with ``cfgw_ok`` = 1 when the
frame is exactly 64 bytes long and has no error. A frame cut by an overflow or
an rx reset ends with ``cfgw_end`` = 1 and ``cfgw_ok`` = 0.

Port register writes
--------------------

``preg_valid`` writes ``preg_data[11:0]`` to the port register selected by
``preg_addr`` (1 bit). The registers are listed under Registers below.


Configuration
=============

A configuration frame is accepted on a port whose ``cfg_accept`` is 1 (port 0).
It is untagged, has w3[31:16] = 0x88B5, is exactly 64 bytes long and has no
error. It carries one command, which is applied after the frame has ended. A
frame of that EtherType with any other length or with an error is discarded
whole. The frame leaves the east edge with drop 1 and reason 6 in either case.
On other ports such frames are forwarded as ordinary traffic.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - w4
     - {table[3:0], 12 ignored bits, address[15:0]}
   * - w5 to w8
     - data[127:0], with w5 = data[127:96] and w8 = data[31:0]

.. list-table:: Commands
   :header-rows: 1
   :widths: 22 22 56

   * - Table
     - Address
     - Data
   * - 0 FDB
     - ignored
     - [59:0] key {VID, MAC}, [63:60] port, [64] static, [65] valid (0
       deletes)
   * - 1 stream filter
     - [8:0] handle
     - [90:0] entry
   * - 2 meter parameters
     - [7:0] meter
     - [127:0] entry
   * - 3 meter state
     - [7:0] meter
     - [63:0] entry
   * - 4 VLAN
     - [11:0] VID
     - [16:0] entry
   * - 5 gate control list
     - [7:0] {gate, index}
     - [31:0] entry
   * - 6 port register
     - [2:1] port, [0] register
     - [11:0] value
   * - 7 global register
     - register address
     - the register's width, from bit 0
   * - 8 clear all tables
     - ignored
     - ignored

Address bits above those listed are ignored (a VLAN command to address 0x1005
writes VID 5). Commands are applied one at a time, in the order of their frames.
A table code of 9 to 15 and a global address not listed below are ignored. A
command takes effect within the window given under Requests that meet, at most 8
core cycles after its frame's last word has left the east edge of port 0. The
host cannot read the tables back.

A clear writes zero to every word of the twelve SRAMs. Without traffic it ends
2,048 to 2,168 core cycles after its command takes effect. Lookups go first at
every bank, so traffic can lengthen it, but it always ends within 4,096 core
cycles of its frame's last word leaving the east edge. While it runs,
forwarding is disabled (reason 1), learning is ignored, and a command that
arrives is discarded.

Port 0 accepts configuration whatever the forwarding enable and the port
registers say, so the host can always recover the tables.


Registers
=========

Global registers sit in the configuration engine and are written with table 7.
A core reset returns them to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Address
     - Bits
     - Reset
     - Meaning
   * - 0x0000
     - 0
     - 0
     - forwarding enable
   * - 0x0001
     - 31:0
     - 0
     - aging step, ns between FDB row visits, 0 stops aging
   * - 0x0008 + g
     - 5
     - 0
     - gate g enable
   * - 0x0008 + g
     - 4:0
     - 0
     - gate g last index
   * - 0x0010 + g
     - 47:0
     - 0
     - gate g base time, ns

Port registers sit in each partition and are written with table 6. A core reset
returns them to their reset values.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 60

   * - Register
     - Bits
     - Reset
     - Meaning
   * - 0
     - 11:0
     - 1
     - PVID, the VID of untagged frames
   * - 1
     - 0
     - 1
     - port enable
   * - 1
     - 1
     - 1
     - learning enable


Tables
======

FDB
---

Four banks of 256 rows of 128 bits. Banks 0 and 1 form half 0, banks 2 and 3
half 1. The key is {VID[11:0], MAC[47:0]}, 60 bits. The index of half h is
key[8:0] XOR crc9(key[59:9], poly\ :sub:`h`), with poly\ :sub:`0` = 0x011 and
poly\ :sub:`1` = 0x161 (the low nine coefficients below x\ :sup:`9`). The CRC
takes the most significant bit first, starts at zero and has no final XOR.
Index bit 8 selects the bank within the half and bits 7:0 the row. A row is
{way 1, way 0}.

.. list-table:: FDB entry (64 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:59
     - 0
   * - 58:8
     - key[59:9]
   * - 7:4
     - switch port
   * - 3
     - valid
   * - 2
     - static
   * - 1:0
     - age

A lookup with the DA key reads both candidate rows. It hits on a valid entry
whose stored bits equal key[59:9]. Should two entries hit, a static one wins,
then half 0, then way 0.

The maintenance engine is the only writer. Its operations are these:

Learn
   From an end-of-frame request with learn set. A present key that is static is
   left alone, and one that is not gets the new port and age 0. An absent key is
   inserted into the half whose candidate row has fewer valid entries (half 0 on
   a tie), in its lowest free way. If both rows are full the learn is dropped.
   Up to four requests a cycle enter an 8-entry queue in port order, and those
   that do not fit are dropped. Learning is ignored while forwarding is disabled
   or a clear runs.

Configuration
   One read-modify-write of both candidate rows. Every entry that matches the key
   is removed. For valid 1 the entry is then inserted as for learn, with the
   given port and static bit and age 0. If both rows are full, the first
   non-static entry in the order half 0 way 0, half 0 way 1, half 1 way 0, half 1
   way 1 is overwritten, and if all four are static the command is dropped.
   Valid 0 only removes.

Aging
   Rows are visited in the order 0 to 1,023 ({bank, row}), one each time ``tod``
   passes the next visit time, which advances by the aging step. The first visit
   comes one step after a non-zero step is written to a stopped scanner, and the
   row it starts from is not specified. A visit adds 1 to the age of every
   valid, non-static entry, and removes an entry whose age is already 3.

   A visit is never made before its time. With the bank being swept otherwise
   idle, it is written within 16 core cycles after ``tod`` passes its time, for
   any step of 2 core cycles or more. An idle station is then removed between
   3 x 1,024 and 4 x 1,024 steps after it was last learned. Lookups, learning
   and configuration go ahead of aging, and a shorter step or a busy bank makes
   the visits late. They are made in order, none is skipped, and they catch up
   when the load allows, so aging runs slower than programmed. The removal
   window then runs from 3 x 1,024 steps after the learn, less the lateness of
   the visits at that time, to 4 x 1,024 steps after it, plus the lateness of
   the visit that removes the station.

Clear
   Writes zero to every row.

Stream filter
-------------

Two banks of 256 rows of 128 bits, one entry a row. The key is {DA[47:0],
VID[11:0], PCP[2:0]}, 63 bits. Its four candidate rows are crc8(key, poly) with
poly 0x07 for bank 0 row A, 0x1D for bank 0 row B, 0x2F for bank 1 row A and
0x9B for bank 1 row B, by the same CRC rules as the FDB. The first valid entry
whose key matches, in the order bank 0 A, bank 0 B, bank 1 A, bank 1 B, wins.
The handle is {bank, row}. The host places each entry in one of its key's
candidate rows.

.. list-table:: Stream-filter entry (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:91
     - 0
   * - 90
     - valid
   * - 89:27
     - key
   * - 26
     - meter enable
   * - 25:18
     - meter
   * - 17
     - gate enable
   * - 16:14
     - gate
   * - 13:0
     - maximum frame size in bytes, 0 for none

Meters
------

Parameters are in one bank of 256 rows of 128 bits, addressed by meter number.
State is in two banks of 128 rows of 64 bits, bank meter[0] and row meter[7:1].

.. list-table:: Meter parameters (128 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:66
     - 0
   * - 65
     - enable
   * - 64
     - coupling flag
   * - 63:48
     - CIR, bytes per 64 ns, 8.8 fixed point
   * - 47:32
     - CBS, bytes
   * - 31:16
     - EIR, bytes per 64 ns, 8.8 fixed point
   * - 15:0
     - EBS, bytes

.. list-table:: Meter state (64 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - timestamp, ``tod[21:6]``
   * - 47:24
     - committed tokens, bytes in 16.8 fixed point
   * - 23:0
     - excess tokens, bytes in 16.8 fixed point

A frame is metered when it is not a runt and its start-of-frame response named a
meter. Whether a dropped frame is charged to its meter, and the colour and
oversize bit of its status, are not specified. The meter is a colour-blind dual
token bucket. With C and E the stored tokens and ts the stored timestamp:

.. code-block:: text

   now = tod[21:6]
   elapsed = (now - ts) mod 2^16
   c = C + elapsed * CIR
   overflow = max(0, c - (CBS << 8))
   c = min(c, CBS << 8)
   e = min(E + elapsed * EIR + (coupling ? overflow : 0), EBS << 8)
   L = length << 8
   if L <= c: green, c = c - L
   elif L <= e: yellow, e = e - L
   else: red
   C = c, E = e, ts = now

``now`` is the ``tod`` value in the cycle the operation reads its state. A meter
whose enable is 0 gives green and leaves its state alone. A background sweep
applies a zero-length operation to each meter in turn, one every 1,024 core
cycles.

VLAN table
----------

Two banks of 2,048 rows of 39 bits, bank VID[0] and row VID[11:1].

.. list-table:: VLAN entry (39 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 38:17
     - 0
   * - 16
     - valid
   * - 15:0
     - member set, bit n for switch port n

A frame is dropped with reason 3 when its VID entry is invalid or the ingress
port is not a member. On an FDB hit the vector is (1 << port) AND the member
set. On a miss, and for a group DA (DA bit 40 set) without a hit, the vector is
the member set. The ingress port is then removed, and an empty vector gives drop
with reason 5.

Gate control lists
------------------

One bank of 256 rows of 32 bits, address {gate[2:0], index[4:0]}.

.. list-table:: Gate control list entry (32 bits)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - open
   * - 30
     - IPV valid
   * - 29:27
     - IPV
   * - 26:0
     - interval, ns

A disabled gate is open with no IPV. An enabled gate is open with no IPV until
its base time. From the base time it applies entry 0, then 1 and so on up to its
last index, then 0 again, each for its interval. Times are compared by their
difference modulo 2^48. Intervals under 64 ns are not followed exactly. A write
to a gate's control or base time restarts it. A base time already past at the
restart is run from that time, an entry as each is fetched, and the gate state
is not specified until the gate has caught up with ``tod``. A frame whose stream
has gate enable set and whose gate is closed at lookup is dropped with reason 4.


Requests that meet
==================

Each access reaches its table within a window, counted in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - From
     - Cycles
   * - start-of-frame lookup reads the tables
     - word 3 leaving the FIFO
     - 3 to 24
   * - meter operation reads its state
     - end-of-frame request
     - 2 to 14
   * - learn written to the FDB, no learn of its row queued ahead
     - end-of-frame request
     - 3 to 40
   * - learn written to the FDB, k learns of its row queued ahead (k up to 7)
     - end-of-frame request
     - 3 to 40 + 6k, at most 82
   * - configuration command takes effect
     - last word leaving the FIFO
     - 2 to 40

The arbiter of each bank serves start-of-frame lookups first, then end-of-frame
meter operations, then maintenance (learning, configuration, aging, the meter
sweep and clear), round robin among ports within a class. A lower class waits
at most 16 cycles.

The maintenance engine holds back an operation whose FDB row has a write in
flight, so it writes learns of one row at most one every 6 core cycles. Learns
of one row that arrive faster than that fill the 8-entry queue, and the rest are
dropped. Four ports that each learn a station of one row with every minimum
frame at the rated load offer one such learn every 4 cycles, and about a third
are dropped, more when lookups read the same banks. At the 25G MAC rate of one
minimum frame every 24 core cycles a port, four ports on one row match the
engine's rate, so the queue can still overflow. A dropped learn is made again
by the station's next frame.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - start-of-frame lookup and a maintenance write on one FDB row
     - the lookup goes first in a cycle, so a lookup in the same cycle as the
       write reads the old row, and one in a later cycle reads the new row
   * - lookup and a configuration write on one stream-filter, VLAN or meter
       parameter entry
     - as above, the lookup or meter operation in the same cycle reads the old
       entry
   * - two learns on one row, including one key from two ports
     - the engine serializes them in queue order (port order within a cycle),
       and the second sees the first's write. Requests of frames that end
       together can arrive in different cycles, since each waits for its own
       lookup, so which of their ports ends as the key's port is not specified
   * - aging, learning and configuration on one row
     - serialized in order of arrival at the engine, each seeing the previous
       write
   * - configured static FDB entry and a learned entry for the same key
     - never coexist, because the configuration removes every match in both
       halves, and a later learn leaves a static entry alone
   * - back-to-back operations on one meter from one port, or from four
     - each sees the previous result, in arbitration order, round robin among
       ports
   * - meter sweep and a frame on one meter
     - the frame goes first in a cycle, and each sees the previous result
   * - configuration write to a meter's state while its stream carries traffic
     - the order is free, and an operation in flight may overwrite the written
       state
   * - four ports on one bank
     - round robin, with a start-of-frame response at most 19 cycles after the
       request
   * - configuration write to a gate list entry while its gate engine fetches it
     - the fetch is served first and reads the old entry
   * - write to a gate's control or base time in the cycle of a lookup on that
       gate
     - the order is free
   * - port register write while a frame's header is captured
     - the order is free for that frame, and later frames see the new value
   * - a late response and a reused slot
     - the response is ignored by its generation bit
   * - learning queue full
     - the requests of one cycle enter in port order and those that do not fit
       are dropped, so within a cycle the higher ports lose first
   * - configuration command during a clear
     - discarded
   * - frame during a clear
     - dropped with reason 1, without learning

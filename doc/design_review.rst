======================
Oita-IFP design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was confirmed against the plan and the kit's views, and the plan
was fixed. R1 to R16 come from the first review. R17 to R20 come from a second
review of the fixed plan. R21 to R28 come from a review of the top floorplan and
clock trees that replaced the central SRAM column (run 18), given only the
requirements, those sections of the plan and the kit's SRAM and cell views.
R29 to R37 come from a review of the clock gating of release 1.1, given only the
requirements, the clock gating and clock tree sections of the plan and the
kit's views.

Bench runs are named by their plusargs (``+test=NAME``). The other checks are
the project's own scripts and the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Aging reads FDB row 0x2A as {A age 2, free}, learning reads it and writes
       {A, C}, aging writes back {A age 3, free}, and C is lost. A configured
       static entry can be erased the same way, since every writer rewrites the
       whole row.
     - serious
     - One maintenance engine is the only FDB writer. It does learning, moves,
       refresh, aging and configuration at one read-modify-write a cycle and
       holds back an operation whose row has a write in flight.
     - ``+test=fdb`` (aging, learning and configuration meeting on one row,
       against the reference model), and an RTL assertion that two writes to one
       row are never in flight
   * - R2
     - Four ports each learn or refresh every 16 cycles while a serial engine
       needs 6 or more cycles each, so its backlog grows. In parallel, two new
       addresses for one row with one free way both see it free, and one is
       lost.
     - serious
     - The pipelined engine of R1 with its row hold, an 8-entry learning queue
       that drops the newest request when full, and learning only from frames
       that ended without error. Learns of one row still take 6 cycles each,
       so many stations on one row can overflow the queue. The interface
       allows the drop, and the station's next frame learns it again.
     - ``+test=fdb``, learning at line rate on all four ports with two new
       stations into one row, and the table compared against the reference
       model
   * - R3
     - An entry of about 98 bits fills a stream-filter row. Two candidates a
       key fill to about 50% even with entries moved, and the first greedy
       failure comes near 92 random streams.
     - serious
     - Four candidates a key, two rows in each bank read on consecutive cycles.
       The host places the entries and may move one.
     - the reference model placing 480 random streams, and ``+test=fill``
       looking every one of them up
   * - R4
     - 2,048 random stations hashed once into 1,024 two-way rows leave about
       27% unstored.
     - minor
     - d-left hashing over two halves of two banks, four candidates a key, new
       entries into the emptier half.
     - the reference model's fill figure for 2,048 random stations, and
       ``+test=fill``, which learns 1,800 stations and forwards to each
   * - R5
     - A lookup that takes the full 22 cycles from its request, with four-port
       contention on top, returns at cycle 34 at 10G, after the first word has
       left at 32.
     - minor
     - The 22 cycles count from the start-of-frame request. The design takes 13
       uncontended and 19 contended, and the latency table counts from the FIFO
       exit, end-of-frame path included.
     - an RTL assertion on request-to-response latency, and four ports on one
       bank in ``+test=contention`` (25G) and ``+test=rate10g`` (10G), checking
       the 32 cycles
   * - R6
     - 60 key bits with port, valid, static and age make 68 bits, too many for a
       64-bit entry, and a 56-bit tag gives false hits.
     - minor
     - Store the upper 51 key bits. The row index recovers the rest.
     - ``+test=fdb``, with stations that differ only in the bits the row index
       carries
   * - R7
     - A 1,518-byte configuration frame carries about 12,000 bits of commands,
       more flops than the top's budget, if they are held until the frame ends.
     - serious
     - One command in each configuration frame, applied after the frame ends
       without error. Longer or errored frames are discarded whole.
     - ``+test=config``, with good, errored, long and short configuration
       frames
   * - R8
     - An rx reset in mid-frame drops the write pointer from 13 to 0, three
       Gray bits change at once, the core never learns of it, and the frame's
       slot is never freed. A core reset alone makes the reader take 11 entries
       from an 8-entry FIFO.
     - serious
     - Each FIFO is held empty while either domain is in reset, each reset is
       synchronized into the other domain, the core ends an open frame with an
       errored word on an rx reset, and a core reset clears the delay line's
       framing bits.
     - ``+test=reset_core`` and ``+test=reset_rx``, each reset alone in
       mid-frame under traffic, with a frame on every port in the first receive
       cycle after the reset ends
   * - R9
     - A 24-byte frame under four-port contention gets its meter response after
       its last word has left, and a frame of 1 to 3 words never completes its
       key and waits forever.
     - serious
     - Frames under 64 bytes are runts and send no end-of-frame request.
       Requests and responses carry slot and generation. The end-of-frame budget
       is in the latency table.
     - ``+test=contention``, with frames of 1 to 63 bytes and minimum frames on
       all four ports at once, and the short frames of ``+test=rate10g``
   * - R10
     - With partition pins, SRAMs and top flops all at 300 ps, partition flops
       sit at 570 ps. Skew is 270 ps against 100, about 320 top-to-partition
       bits miss hold at FF, and the crossing queue-manager outputs miss by 40
       to 80 ps.
     - serious
     - Tree targets by sink type: partition pins about 300 ps, top flops about
       560 ps, SRAM clock pins about 60 ps ahead of the top flops and hung on
       the register tree once it is built.
     - the flat timing run in every mode at both corners, and the skew and
       insertion check; on the routed top of run 17 both miss, with 224.2 ps of
       skew and 696.8 ps of insertion at SS
   * - R11
     - Partitions on the die edge leave about 300 port nets without a top-level
       row for the buffer that each switching port needs, and the rx test muxes
       of ports 0 and 3 have nowhere to go.
     - serious
     - Each partition is inset from its port edge by a strip of rows under
       10 um, tapped by script, and the crossing ports' pins sit on the middle
       band.
     - the CI floorplan check (pin sides, strips, taps, channels) and the
       sign-off electrical check; in run 17 the floorplan check passes and the
       electrical check finds 23 test and clock ports without a buffer
   * - R12
     - A partition closed with equal arrival at its two clock pins, fed 30 ps
       apart with OCV on top, times an rx-to-core path at about -36 ps flat,
       which its own timing view hides.
     - serious
     - Each partition closes ``scan_shift`` hold with ``rx_clk`` anywhere within
       40 ps of ``core_clk``, and the top keeps the two pins within 30 ps.
     - the flat timing run in ``scan_shift`` at FF; in run 17 the pins are
       13.6 ps apart at FF and 87.8 ps at SS, and shift hold misses by 92.7 ps
       at FF
   * - R13
     - A pulse threshold of 426.7 ps is more than 853.333 / 2 ps, so every
       normal phase fails.
     - minor
     - Half the core_hi period less one simulator time step.
     - the clock-mux pulse test, seen to fail once on a deliberately shortened
       phase; it passes with 426.667 ps as the shortest pulse
   * - R14
     - SDFHx1 adds 0.073 um\ :sup:`2` a flop, so a partition sized from its
       area before the scan swap starts near 62%, not 58%.
     - minor
     - Every outline is sized from the area with each flop at its scan flop's
       size.
     - the CI utilization check on the placed design; 58.0% and 53.0% in runs
       16 and 17
   * - R15
     - A full FIFO has no room for the word that ends a frame cut by overflow.
     - minor
     - The FIFO reports full with one entry left.
     - ``+test=saturation``, checking that every cut frame ends with an
       errored last word
   * - R16
     - At ``tod`` = 2^48 - 300 ns a gate interval of 1,000 ns ends at 700, and
       a plain comparison advances the gate on every fetch.
     - minor
     - Times are compared by their difference modulo 2^48 in the gates, meters
       and aging.
     - ``+test=meter_gate``, which starts ``tod`` 12 us before the wrap and
       cycles a gate and a meter across it
   * - R17
     - An asynchronous reset assertion that reaches the synchronously reset
       address and write-enable registers of an SRAM untimed can write a
       corrupt word into a table that a core reset must keep.
     - serious
     - Every reset synchronizer ends in a flop without reset, which drives all
       the synchronous resets of its domain, so that assertion and release are
       both timed.
     - the flat timing run, and ``+test=reset_core``, which checks that every
       station learned before the reset still answers
   * - R18
     - A configured static FDB entry can coexist with a learned entry for the
       same key in the other half.
     - minor
     - A configuration write is a keyed read-modify-write of both candidate rows
       that removes every match before it inserts.
     - ``+test=fdb``, which learns a station and then configures it as static
       on another port in the other half
   * - R19
     - SRAM contents are random at power-up, so frames could be forwarded from
       garbage entries.
     - serious
     - A configuration command clears all twelve SRAMs. Forwarding enable resets
       to 0, so frames are dropped until the host enables it, and port 0 keeps
       accepting configuration throughout.
     - every bench run, which starts with a clear and an enable, and
       ``+test=config``, in which a frame with an unconfigured VID is dropped
   * - R20
     - The east output budget has no clock reference, so the queue manager's
       timing cannot be matched to it.
     - serious
     - Every port budget counts from the mean clock arrival at the port
       registers (``at_mean_arrival`` in the constraints). The integration notes
       make the measured insertion delay, by mode and corner, a condition on the
       connected block's clock tree.
     - the sign-off timing check of the port budgets, and the integration notes
   * - R21
     - The east outputs launch from partition flops near 548 ps after the mux
       and must arrive 341 ps before the next edge, which leaves nothing for
       clock-to-output and wire if the output delay counts from the clock port.
     - serious
     - No change. The port budgets count from the mean clock arrival at the port
       registers (R20), so the tree's insertion is common to the block and the
       queue manager, whose tree the integration notes bind to the measured
       arrival.
     - the sign-off timing check of the port budgets on the routed top
   * - R22
     - In ``scan_shift`` a partition's ``rx_clk`` and ``core_clk`` pins share
       only the ``scan_clk`` port, so 5% on-chip variation on two 300 ps paths
       opens about 60 ps between them, beyond the 40 ps each partition closes
       hold for.
     - serious
     - Each rx test mux takes its scan input from the net that drives its
       partition's ``core_clk`` pin, so that the two pins share the path up to
       the last buffer of the partition's chain, and the ``core_clk`` pin is
       padded to match the test mux's stage (run 19, build e: 7 to 10 ps).
     - flat timing in ``scan_shift`` (pin match and hold) on the routed top
   * - R23
     - The insertion table (500 ps at the flops, 240 ps at the partition pins)
       disagrees with the padding rule and the 548 ps trial, and the root test
       mux might not be inside the trial.
     - minor
     - The limit of 595 ps counts from the mux output, after its test mux, and
       the trial ran on the real mux. The table now gives about 550 ps at the
       flops and 290 ps at the partition pins.
     - the tree's sink report (``cts_sinks.txt``) and flat timing
   * - R24
     - The MAC clocks of ports 1 and 2 cross about 225 um to their rx test
       muxes, which costs 150 to 170 ps of the 176 ps left after the
       partition's 174 ps inside.
     - serious
     - Each MAC clock runs through a placed chain of BUFx12f, and its insertion
       is measured after the tree. If it misses, the two clock pins move to the
       ends of their port ranges nearest their partitions.
     - the tree's sink report and flat timing (rx insertion)
   * - R25
     - Chain buffers placed every 50 um along a straight path land on the north
       and south FDB banks and on a stream-filter bank.
     - serious
     - Every chain point is moved off hard objects with a 2 um margin, and the
       core branches turn 26 um inside the band, clear of the banks that reach
       into it.
     - the tree run's legal placement (``check_placement``)
   * - R26
     - The outline text mixes die and core sizes, and the planned cell counts
       differ from the requirements' 21,000 and 16,000.
     - minor
     - The text gives die sizes and the derivation table core sizes, and the
       corrected plans (12,000 and 44,375) are explained under Levels and sizes.
     - document only
   * - R27
     - The placement text puts the VLAN banks in the strips, the meter unit in
       the clock-mux gap, and does not say that the meter state banks are
       stacked.
     - minor
     - The VLAN banks are inset by the strip like the partitions, the meter
       unit is placed in the 13 um column between its SRAMs, and the state
       banks are stacked.
     - document only
   * - R28
     - The FDB banks' address pins are at their far ends, about 145 um from the
       die centre, twice the read-data leg.
     - minor
     - No change for now. The address leg is timed by the flow, and the worst
       path of the trial global route is elsewhere (an enable into the learning
       queue, -28.7 ps). If it binds, the address is registered beside each
       bank, an RTL change with the run as its reason.
     - the global-route probe of run 18 and the worst paths after routing

   * - R29
     - In ``scan_shift`` the case value of 1 on ``scan_en`` reaches every gate's
       test pin, and OpenSTA then passes no clock edge through the gate, so the
       4,381 gated top flops and the 14 SRAM clock pins would have no clock in
       shift. Leaving ``scan_en`` free instead also opens the functional paths
       under ``scan_clk``, the receive-to-core crossings among them.
     - serious
     - In ``scan_shift`` the constraints hold ``scan_en`` at the scan flops'
       select pins, found by query, and leave the gates' test pins free, in the
       flow and at sign-off.
     - sign-off's ``scan_shift`` timing, and the tree step's mode check, which
       fails on a gated flop or gate clock pin left untimed
   * - R30
     - The gates' clock pins are ordinary sinks of the register net, so the tree
       builder would hang them as leaves (about 548 ps) and put the gated flops
       about 157 ps later, past 595 ps, or balance the SRAM pins onto the flops
       and lose their lead.
     - serious
     - Every gate's clock pin comes off the register net before the tree is
       built, each gated net gets its own subtree, and each gate is hung within
       80 um at a measured tap.
     - the tree step's arrivals by sink class, and flat timing's core insertion
       and skew
   * - R31
     - A register-group enable must meet the gate's setup (76 to 82 ps) at a
       clock pin about 157 ps ahead of its flops, about 180 ps less than the hold
       multiplexer's select had. ``grant_go``, ``pair_hold`` and the compare
       strobes are computed in the same cycle.
     - moderate
     - Each enable's slack is read at the tree step and after routing, and a
       group whose enable cannot meet it takes its enable from a register or
       stays ungated.
     - the tree step's report of every gate's enable slack, and sign-off timing
   * - R32
     - The SRAM gate's clock pin is about 133 ps ahead of the mean top flop and
       its setup exceeds the macro's by about 32 ps, so the enable has about 105
       ps less than the macro's inputs, not the 73 ps of one gate and one buffer.
     - minor
     - The budget is stated as about 105 ps, which the registered enables meet.
     - document, and sign-off timing at the gates' enable pins
   * - R33
     - An ICGx1 driving its flops alone gives 28 flops about 350 ps of slew, over
       the 320 ps limit, and an RVT gate scales 2.14 times from FF to SS against
       about 1.75 for the SLVT buffers.
     - moderate
     - Each gated net has a subtree with at least one buffer, and the gates take
       their SLVT twin in the tree step.
     - sign-off's slew and clock slew checks, and hold at FF
   * - R34
     - The register-group estimate did not follow from its own figures: 4,381
       flops at 0.33 to 0.40 fJ, doubled, is 3.4 to 4.1 mW, and the timer charges
       an idle flop 0.97 fJ a cycle.
     - minor
     - The estimate is taken from the timer's figure, about 5.0 mW at the flops'
       pins less 0.14 mW for the gates, and marked as an estimate.
     - sign-off's power figure
   * - R35
     - The gate table's groups add up to 4,398 flops, not the 4,381 stated.
     - minor
     - 4,398 is the RTL count, and 4,381 the synthesized one, which merges 13
       command registers and drops 4 unused bits.
     - document only
   * - R36
     - The section said that enables are steady across a rate switch, but the
       gate engines and the aging scanner keep running.
     - minor
     - The argument is replaced: the mux output's low phase with the high phase
       before it lasts at least 1,067 ps, so an enable meets its setup at the
       first edge after the switch.
     - ``+test=clock_switch`` with the clock gate checks bound in (extra bench)
   * - R37
     - The section did not say what SRAM read data holds between accesses, what a
       read of the word written in the same cycle returns now that the register
       files' ports have separate gated clocks, or that every enable must be
       known from the first cycle of reset.
     - minor
     - The plan states all three. Frame operations never use a read that meets
       a write of the same word, since the loop forwards the older result, and
       only a configuration write of a meter's state can meet one, whose order
       the interface leaves free.
     - the four-state simulation, and ``+test=meter_gate`` against the reference
       model

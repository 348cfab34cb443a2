# Oita-IFP

Oita-IFP is the TSN ingress forwarding pipeline for the four backbone ports of a
16-port zonal Ethernet switch, built in ASAP7 for a core clock of 1.171875 GHz.
Four hardened port partitions (`ifp_port`) cross each MAC's 64-bit stream to the
core clock, capture and hash the header and hold the frame in a 32-cycle delay
line. The top (`oita_ifp`) arbitrates the ports onto twelve SRAMs, looks up and
learns addresses, identifies streams, meters them with dual token buckets, checks
gates and frame sizes, and merges VLAN membership into a 16-bit port vector.
Every word leaves the east edge exactly 32 core cycles after it left the receive
FIFO, in the 25G, 10G and scan-shift modes, which share one layout.

![oita_ifp after routing](runs/oita_ifp_routed.png)

The top after routing and its two ECO passes (run 21): partitions in grey in the
corners, SRAMs in blue, standard cells in green, pins in magenta.

**The design is not signed off at the current commit.** The layouts of run 21
passed sign-off at both levels: the partition with 27 checks (its layout of the
current RTL) and the top with all 29, the function group included (worst setup
+1.0 ps, worst hold +5.4 ps; tree to detailed routing with the scripts of
2994a64, two ECO passes with those of e916aa3). They missed the project's own
targets of core insertion (654.4 ps against 595 ps) and core skew (175.8 ps
against 100 ps) across the hierarchy, rx insertion of ports 1 and 2 (441.5 ps
against 350 ps) and one channel of the floorplan, and flat timing missed hold at
partition boundaries. Run 22 found the causes and changed the scripts: the
clock trees of both levels (SLVT buffers, partition roots, scan taps, SRAM clock
buffers, a balance that counts the routing offsets, rx port buffers), the hold
margin at partition boundaries, the VLAN pair's place and the flat script's
receive reset exception. Routed in RVT without the ECO stage (a rehearsal on
the placement of run 20), the new trees met core insertion (574.3 ps) and cut
core skew to 114.3 ps; the balance now also counts each partition's routing
offset (0e21976). Those changes apply to both levels, so the signed-off layouts
of run 21 are not this commit's. The layout of this commit is being built by one
`make signoff` from a clean checkout, which had not finished. Every figure in the table below is from run 21 or
earlier unless marked. No release has been made.

RTL is frozen at df9f4aa. Later RTL changes need a reason from a report, a
review finding or a failing test. Since then, eb46f50 declared the meter's stage
timestamps as a packed array (run 17), and 4e80114 reads two forwarding picks of
the meter from the match flags that synthesis had merged them into, so that
sign-off's RTL comparison can pair every register (run 21).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, 25G, after placement | 853.333 ps, aim no worse than -43 ps | ifp_port +58.4 ps, oita_ifp -44.4 ps (slow corner) | runs 10 and 12, 004349f |
| core clock, 25G, routed, sign-off | worst slack >= 0 | ifp_port +14.2 ps; oita_ifp +1.0 ps after the second ECO pass, -9.0 ps after the first (estimate) | run 16, af039c1; run 21, 2994a64 and e916aa3 |
| hold, every mode and corner, sign-off | worst slack >= 0 | ifp_port +5.8 ps; oita_ifp +5.4 ps (estimate) | run 16, af039c1; run 21, 2994a64 and e916aa3 |
| core insertion from the mux | at most 595 ps | 654.4 ps at SS, 367.3 ps at FF, flat (open, estimate); 574.3 ps at SS on the routed rehearsal of the new trees before its ECO (RVT, estimate) | run 21, flat timing, e916aa3; run 22 rehearsal, 1624b39 |
| core skew across the hierarchy | at most 100 ps | 175.8 ps at SS, 94.8 ps at FF, flat (open, estimate); 114.3 ps at SS and 56.2 ps at FF on the routed rehearsal (open, estimate) | run 21, flat timing, e916aa3; run 22 rehearsal, 1624b39 |
| rx insertion and skew | at most 350 ps and 80 ps | 441.5 ps (rx_clk_2) and 395.7 ps (rx_clk_1) (open), 259.5 and 260.3 ps for ports 0 and 3; skew 9.1 ps, at SS, flat; 415.8 and 443.9 ps on the routed rehearsal, with the RVT partition (open) | run 21, flat timing, e916aa3; run 22 rehearsal, 1624b39 |
| scan-shift rx_clk to core_clk at each partition | within 30 ps | up to 4.7 ps at SS and 4.5 ps at FF, flat | run 21, flat timing, e916aa3 |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, plan corrected to 12,000 | run 1, de967da |
| top size, own logic | 44,375 cells (plan corrected from 16,000 at the first synthesis) | 42,345 synthesized, buffers and ties aside, within 1.5 times the plan | run 21, targets script, e916aa3 |
| outline area | at most 3,560 um2 partition, 74,400 um2 top | 3,529 um2 and 73,680 um2 | floorplan of runs 16 and 18 |
| starting utilization | 58% partition, 53% top | 58.0%, 53.0% | runs 16 and 17, targets script |
| outline aspect | height 1.25 x width | 1.250, 1.250 | runs 16 and 17, targets script |
| channels between hard objects | under 10 um | 33.54 um between the east VLAN bank and the odd meter state SRAM, which face each other over 0.24 um (open; the VLAN pair moved above the stack in e85a431, not yet built); 8.50 um on the first floorplan | run 21, targets script; run 17 |
| SLVT share | at most 25% of cells | 10.6% partition, 6.1% top, 8.3% over the whole block | runs 16 and 21, targets script |
| static IR drop | 1% partition, 2% top | 0.32% partition; top 0.91% on VDD and 0.89% on VSS (estimate) | run 16 and run 21, sign-off; run 21, targets script |
| frame interval, saturation | at most 16 core cycles | 16 | bench, af039c1 |
| latency at the east edge | 32 cycles for every word | spread of 1 cycle from rx pin to tx pin over every run | bench, af039c1 |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | mux pulse test, af039c1 |
| control outputs after reset | never unknown | 0 unknown in 400 cycles | four-state check, af039c1 |
| scan chains of the routed layout | every chain shifts a pattern end to end | 4 of 4 in the partition, 20 of 20 at the top, 0 errors | scan shift check, run 16 and run 21 (e916aa3) |
| bench | every run passes | 12 of 12 at both levels, and the partition's configuration and slot benches; mutants pass at both levels | 1bf1e5f |
| line and branch coverage | at least 90% | ifp_port 99.1% and 97.1% (af039c1), oita_ifp 99.3% and 97.8% (run 21) | coverage check |

Figures of the top rest on the typical-only SRAM views and are estimates. The
top's figures of run 21 come from its layout through routing with the scripts of
2994a64, the two ECO passes with those of e916aa3, and the checks of 1107225.
Flat timing reads both levels' final netlists and sign-off parasitics in one
session, with the partitions' own crossing bounds and the port budgets' reference
registers of the top's sign-off.

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`); the integration notes give the clock arrival at the port registers from run 21 |
| reference model and bench | 12 runs at the top, and benches of the configuration bus and of the slots at the partition, all pass; coverage checked in CI at both levels |
| RTL | complete at full size; frozen at df9f4aa, with the two changes named above |
| scan | 20 chains stitched by location; the shift simulation passes on both routed levels |
| partition | routed to GDS at SLOTS = 6 (run 16); SIGNOFF PASS at af039c1, on a clean rebuild at 7f74139, and on the current RTL in run 21; its tree is SLVT since 577b66e, whose layout is not yet built |
| top | new floorplan (run 18), designed trees (runs 19 and 20), routed with 0 violations (run 20) and taken through two ECO passes (run 21); SIGNOFF PASS with every check, the function group included (run 21, 29 checks); trees rebuilt at their causes and the VLAN pair moved (run 22, tree step only); the tree targets, rx insertion, one channel and flat timing stay open in `signoff/pending` until a routed layout shows them met |
| own checks | mux pulse, four-state and both scan shifts pass on the layouts of run 21; flat timing fails there on hold across partition boundaries (-9.4 ps at SS, -4.6 ps at FF; the shift misses of up to -41.2 ps were the flat script's own fault, mended in run 22) and on core insertion, core skew and rx insertion; the targets script fails on those three and on one channel; the reset bypass proof passes, and fails on its planted case, in CI |
| scan stitching | the routed top of run 21 has no undriven net, and all 20 chains shift end to end |

## Building

The tools are those of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
`signoff` command. `signoff` is the project's sign-off and is needed for the test
command and for every sign-off target. Python 3.11 with its standard library runs
the model and the scripts.

| command | what it does |
|---|---|
| `make ci` | the test command, which CI runs on every landing |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the bench on the RTL through `signoff` |
| `make place-ifp_port`, `make place-oita_ifp` | each level through placement |
| `make layout` | both levels to GDS, with the partition's timing views, and the top through its ECO stage (`make eco-oita_ifp`) |
| `make signoff` | `make layout`, then `signoff run` on both levels and the project's own checks |
| `make handoff` | `make layout`, then the database, GDS, LEF, netlist, SPEF, and Liberty and SDC for each mode, of both levels in `build/handoff`, and a check that none is missing or empty |
| `make pin-order` | regenerates the pin-order tables in `doc/` from the hand-off LEF |
| `make mux-pulse`, `make four-state` | two of the project's own checks |
| `make grt-probe-oita_ifp`, `make cts-probe-oita_ifp` | a trial global route, or a trial tree (`CTS_PROBE_ARGS`), on the placed top, to judge a change before the real stages |

`build/` holds every result and may be a link to a larger disk.

Each flow stage, and each step of `make signoff`, runs through `flow/stage.py`.
A stage is kept when its command, the contents of its input files, the keys of
the stages before it and the tool versions all equal those of its last finished
run, and it runs again otherwise. File dates play no part, so a new checkout
with the same `build/` resumes an interrupted `make signoff` at the first stage
that did not finish or whose inputs changed. A variable given on make's command
line counts as part of every command that does not already carry it. A stage
that failed or was stopped leaves no record and runs again. `make -n signoff`
lists the stages that would run, with the reason, and runs none of them. The
records are in `build/stamps/`, and removing one makes its stage run again.

## Known weaknesses

- The partition's assertions start once `rst_n` has been low for one edge. Under gate-level simulation from random starts, the reset pipe can pulse low before the real reset, so a check may start too early; the top's units wait for four low edges.
- The reworked FDB learning-queue pointer drives about 460 loads into the head-row check. A scratch estimate before placement gave -9 ps on that path; it was not among the worst paths of runs 12 to 14.
- With a 2 ns aging step and all four ports learning in the same cycle, the unit bench dropped 23 learns; at the rated load none are dropped.
- The ECO stage times the nets it makes on a placement estimate until they are routed. After the first pass of run 21 sign-off found 14 ps of setup and 10 ps of hold that the stage had counted as met, so `make` runs a second pass on the first pass's routed layout; a design change that needs more repair than run 21 may need a third.
- The MAC clocks of `u_port1` and `u_port2` cross about 205 um from the west pins and reach their flops 396 and 442 ps after their ports, flat, against 350 ps.
- Flat timing misses hold by up to 41.2 ps at partition boundaries (the receive reset of `u_port3` in shift, `rx_empty_2` at FF, and a partition output into a top register clocked 213 ps later), where the top's sign-off times the partitions by their Liberty views and meets hold. The difference lies in how each timer sees the partition's inner tree and its derating, and is not settled; the core skew across the hierarchy (175.8 ps) is one cause.
- Flat timing times the port budgets against the reference registers that the top's sign-off chose, read from its effective constraints, so it needs a sign-off run of the same layout first.
- Flat timing applies the partitions' own crossing bounds (rx_clk to core_clk and back, no hold) by itself, since the top's constraints do not reach inside the partitions. A change to those bounds must be made in both places.
- Eight mutants survive the mutant check, within its bar, and none of them changes an outcome that the interface fixes. At the partition, a lost abort term would let the errored word that closes a frame cut by a receive reset take a start marker from the FIFO entry under the reader. A MAC presents a frame's words in consecutive receive cycles, so that entry already holds the frame's next word when the reset stops the reader, about three core cycles after it falls.
- Four of the top's survivors change nothing at the ports. The FDB clear visits its rows in another order, which the interface leaves free, and the merge clears one bit of its response vector in cycles without a response. The aging scanner makes one more probe as it stops, and its times are reloaded before a restart uses them. The FDB banks read an unused row when idle.
- Three more of the top's survivors move work only within the windows that the interface allows. A stream-filter write may take the issue stage at once rather than in a free cycle or after 12, which delays one lookup by a cycle at most, and the FDB arbiter may start its rotation only at ports 0 and 1, which still serves four lookups on one bank in four cycles. The request-queue head mutant needs a request to wait the full 8 cycles in its queue, which only a forced stream-filter write in a round of four requests can cause, and a write from a configuration frame on port 0 always finds the free cycle that port 0's own 16-word frame leaves.
- The detailed router of this OpenROAD release (26Q2) stopped the release layout's first ECO route with DRT-1231 on the scan-enable pin of a flop that the ECO had not touched, after pin access had found points for every pin. The ECO stage then routes every net anew in a second session (8a73440), so the untouched nets no longer keep the wires whose parasitics the repair saw; the second ECO pass repairs on that routed result. The cause inside the router was not found.
- `make` runs the partition with 4 threads unless NUM_CORES is given; the runs recorded here used 8 for the partition and for the top's tree, 12 for the top's detailed routing and ECO passes of runs 20 and 21, 7 for the detailed route of run 16, and 6 for the top's placement.

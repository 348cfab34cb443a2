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

The top of the release layout after routing, its three ECO passes and the tod leaf stage (run 24):
partitions in grey in the corners, SRAMs in blue, standard cells in green, pins
in magenta.

**Release 1.0 did not rebuild from committed files.** Its layout came from build stages
kept from earlier runs. A `make signoff NUM_CORES=12` of 0ee73e4 in a fresh clone, at a
directory path not used before and with an empty `build/`, repeated the partition exactly
(routed wire 61,461 um) but gave the top another placement and tree (tree step: top flops
at most 393.0 ps from the mux, register tree 550.8 ps with 5 delay cells, against run 23's
403.8 ps and 538.8 ps with 4). Its first ECO pass stopped its incremental route with DRT-1231
on `u_lookup.u_fdb.u_maintenance.compare_tag[0]$_DFF_P_/SE` and fell back to a full route,
and its second ECO pass stopped in slew repair with `RSZ-3017 insertBufferBeforeLoad: Failed
to insert buffer before load for load pin 'u_core_clock_mux.u_select_hi_n/A'`, so no sign-off
ran. `make -j2 signoff` from an empty `build/` stopped sooner with ORD-0007, when the flow's
own make started `do-3_2_place_iop` of the partition before its global placement existed.
Release 1.0.1 is to be a layout that one such build makes. The figures below stay those of
release 1.0 and its runs.

Release 1.0 is commit b20dbdc, signed off at both levels. Its `make signoff`
(run 24, NUM_CORES=12, in a fresh checkout whose build folder already held the
layout stages of equal keys from 3260556 and run 23, and kept them) gave SIGNOFF PASS at the partition with 28 checks and at
the top with 30, and flat timing, the targets script, both scan shifts, the
four-state check and the mux pulse test pass. `signoff run --release` passed at both
levels (partition 28 checks, top 30), and `make handoff` built all 34 views from this
layout (HANDOFF PASS). Nothing is pending.

The top's layout went through a third ECO pass (`flow/scripts/eco_top_last.tcl`), which
mended the 25G setup miss (-13.2 ps to +10.4 ps), the clock slew at the core clock mux
(61.1 ps to 49.2 ps at TT at the worst register pin) and the shift hold at FF from the
receive resets into the partitions (-35.3 ps to +26.3 ps, flat), and a last stage gave
the tod registers' leaf its LVT twin for their port skew (42.7 ps to 30.5 ps against
42.667 ps). The top's figures rest on the typical-only SRAM views and are estimates.

RTL is frozen at df9f4aa. Later RTL changes need a reason from a report, a
review finding or a failing test. Since then, eb46f50 declared the meter's stage
timestamps as a packed array (run 17), and 4e80114 reads two forwarding picks of
the meter from the match flags that synthesis had merged them into, so that
sign-off's RTL comparison can pair every register (run 21).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, 25G, after placement | 853.333 ps, aim no worse than -43 ps | ifp_port +58.4 ps, oita_ifp -44.4 ps (slow corner) | runs 10 and 12, 004349f |
| core clock, 25G, routed, sign-off | worst slack >= 0 | ifp_port +18.4 ps; oita_ifp +10.4 ps (estimate) | run 24, 3260556 |
| hold, every mode and corner, sign-off | worst slack >= 0 | ifp_port +6.2 ps; oita_ifp +5.7 ps (estimate) | run 24, 3260556 |
| clock slew, sign-off | at most 60 ps | oita_ifp 49.2 ps at TT (estimate); 61.1 ps in run 23 | run 24, 3260556; run 23 |
| port register skew, sign-off | at most 5% of the period (42.667 ps at 25G) | 30.5 ps at SS, the tod registers (estimate); 42.7 ps before the tod leaf stage | run 24, 3260556 |
| core insertion from the mux | at most 595 ps | 375.5 ps at SS in both rates, 260.2 ps at FF, flat (estimate); 654.4 ps on the layout of run 21 | run 24, 3260556, flat timing; run 21 |
| core skew across the hierarchy | at most 100 ps | 81.5 ps at SS, 72.2 ps at FF, flat (estimate); 175.8 ps in run 21 | run 24, 3260556, flat timing; run 21 |
| rx insertion and skew | at most 350 ps and 80 ps | 302.6 ps (rx_clk_2), 297.8 ps (rx_clk_1), 197.9 ps (ports 0 and 3); skew 19.7 ps; at SS, flat (estimate); 441.5 ps in run 21 | run 24, 3260556, flat timing; run 21 |
| scan-shift rx_clk to core_clk at each partition | within 30 ps | up to 5.7 ps at SS and 12.2 ps at FF, flat | run 24, 3260556, flat timing |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, plan corrected to 12,000 | run 1, de967da |
| top size, own logic | 44,375 cells (plan corrected from 16,000 at the first synthesis) | 42,429 synthesized, buffers and ties aside, within 1.5 times the plan | run 24, 3260556, targets script |
| outline area | at most 3,560 um2 partition, 74,400 um2 top | 3,529 um2 and 73,680 um2 | floorplan of runs 16 and 18 |
| starting utilization | 58% partition, 53% top | 58.0%, 53.0% | run 24, 3260556, targets script |
| outline aspect | height 1.25 x width | 1.250, 1.250 | run 24, 3260556, targets script |
| channels between hard objects | under 10 um | 2.14 um at most (the east VLAN bank to u_port3); 33.54 um in run 21 | run 24, 3260556, targets script; run 21 |
| SLVT share | at most 25% of cells | 15.4% partition, 7.5% top, 11.2% over the whole block | run 24, 3260556, targets script |
| static IR drop | 1% partition, 2% top | partition 0.34% on VDD and 0.41% on VSS; top 0.77% on VDD and 0.80% on VSS (estimate) | run 24, 3260556, targets script |
| frame interval, saturation | at most 16 core cycles | 16 | bench, af039c1 |
| latency at the east edge | 32 cycles for every word | spread of 1 cycle from rx pin to tx pin over every run | bench, af039c1 |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | mux pulse test, run 24, 3260556 |
| control outputs after reset | never unknown | 0 unknown in 400 cycles | four-state check, run 24, 3260556 |
| scan chains of the routed layout | every chain shifts a pattern end to end | 4 of 4 in the partition, 20 of 20 at the top, 0 errors | scan shift check, run 24, 3260556 |
| bench | every run passes | 12 of 12 at both levels, and the partition's configuration and slot benches; mutants pass at both levels | 1bf1e5f |
| line and branch coverage | at least 90% | ifp_port 99.1% and 97.1% (af039c1), oita_ifp 99.3% and 97.8% | coverage check, run 24, 3260556 |

Figures of the top rest on the typical-only SRAM views and are estimates. The
figures of run 24 come from `make signoff` of a clean checkout at 3260556, whose
layout stages up to the second ECO pass equal those of run 23 (8a73440) and were kept;
the third ECO pass and the tod leaf stage ran at 3260556's scripts. Flat timing
reads both levels' final netlists and sign-off parasitics in one session, with
the partitions' own crossing bounds and the port budgets' reference registers of
the top's sign-off.

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`); the integration notes give the clock arrival at the port registers from run 24 |
| reference model and bench | 12 runs at the top, and benches of the configuration bus and of the slots at the partition, all pass; coverage checked in CI at both levels |
| RTL | complete at full size; frozen at df9f4aa, with the two changes named above |
| scan | 20 chains stitched by location; the shift simulation passes on both routed levels of run 24 |
| partition | routed to GDS at SLOTS = 6 with SLVT trees; SIGNOFF PASS with 28 checks on the release layout (run 24), which repeats the recorded one exactly |
| top | floorplan of run 18, trees designed in runs 19 to 22, release layout of run 23 routed with 0 violations and taken through three ECO passes and the tod leaf stage (run 24); SIGNOFF PASS with 30 checks; nothing is pending |
| own checks | on the layout of run 24 flat timing passes in every mode and corner, the targets script passes all 24 targets, and mux pulse, four-state and both scan shifts pass; the reset bypass proof passes, and fails on its planted case, in CI |
| scan stitching | the routed top of run 24 has no undriven net, and all 20 chains shift end to end |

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
- The ECO stage times the nets it makes on a placement estimate until they are routed. After the first pass of run 21 sign-off found 14 ps of setup and 10 ps of hold that the stage had counted as met, so `make` runs a second pass on the first pass's routed layout, and since run 24 a third (`flow/scripts/eco_top_last.tcl`). The resizer of this OpenROAD release (26Q2) estimates anew from placement every net that it changes, one whose load it only swapped to another VT too, and its repair command switches to the global router's incremental mode on a fully routed design, where the router's net map lacked nets and the session crashed (SIGSEGV in `GlobalRouter::addDirtyNet` and `getPinGridPositions`, run 24). The third pass therefore hides the routed state from each repair, reads the routed wires again after each setup repair and repairs up to three times, repairs to a 25 ps setup margin, and keeps the wires of nets changed only by VT swaps in place. The cause inside the global router was not found.
- The MAC clocks of `u_port1` and `u_port2` cross about 205 um from the west pins and reach their flops 297.8 and 302.6 ps after their ports, flat at SS (runs 23 and 24), within the 350 ps target by 47 ps; ports 0 and 3 take 197.9 ps.
- Since run 25 the partition times hold from `rx_rst_n` in `scan_shift`, against `core_clk` with a minimum input delay of 0, as the top times `rx_rst_n_0` to `rx_rst_n_3` on `scan_clk` (+7.1 ps at FF inside the partition, no cell added). Its `scan_shift` views carry the check, but the views that the top's flow and sign-off read are written in the flow's own mode, where `test_mode` is low, and carry none, so the top's repair still cannot see that hold past the partition pin. Flat timing of run 23 found it 35.3 ps short at FF. The third ECO pass puts an HB4xp67 and an HB3xp67 ahead of each partition's `rx_rst_n` pin, sized from the library's tables rather than by a repair, and flat timing of run 24 reads +26.3 ps across the boundaries in shift at FF. Read with the partition's `scan_shift` FF view, the top of run 23 shows -30.8 ps at `u_port3` and -23.3 ps at `u_port0` with the repair's boundary margins, so a repair in the top's shift sessions that reads that view would see these paths itself.
- Flat timing times the port budgets against the reference registers that the top's sign-off chose, read from its effective constraints, so it needs a sign-off run of the same layout first.
- Flat timing applies the partitions' own crossing bounds (rx_clk to core_clk and back, no hold) and their receive reset's shift exception at the synchronizers by itself, since the top's constraints do not reach inside the partitions. A change to those bounds must be made in both places.
- Eight mutants survive the mutant check, within its bar, and none of them changes an outcome that the interface fixes. At the partition, a lost abort term would let the errored word that closes a frame cut by a receive reset take a start marker from the FIFO entry under the reader. A MAC presents a frame's words in consecutive receive cycles, so that entry already holds the frame's next word when the reset stops the reader, about three core cycles after it falls.
- Four of the top's survivors change nothing at the ports. The FDB clear visits its rows in another order, which the interface leaves free, and the merge clears one bit of its response vector in cycles without a response. The aging scanner makes one more probe as it stops, and its times are reloaded before a restart uses them. The FDB banks read an unused row when idle.
- Three more of the top's survivors move work only within the windows that the interface allows. A stream-filter write may take the issue stage at once rather than in a free cycle or after 12, which delays one lookup by a cycle at most, and the FDB arbiter may start its rotation only at ports 0 and 1, which still serves four lookups on one bank in four cycles. The request-queue head mutant needs a request to wait the full 8 cycles in its queue, which only a forced stream-filter write in a round of four requests can cause, and a write from a configuration frame on port 0 always finds the free cycle that port 0's own 16-word frame leaves.
- The detailed router of this OpenROAD release (26Q2) stopped the release-candidate layout's first ECO route with DRT-1231 on the scan-enable pin of a flop that the ECO had not touched, after pin access had found points for every pin. The ECO stage then routes every net anew in a second session (8a73440), so the untouched nets no longer keep the wires whose parasitics the repair saw; the second ECO pass repairs on that routed result. The cause inside the router was not found.
- `make` runs the partition with 4 threads unless NUM_CORES is given; the runs recorded here used 8 for the partition and for the top's tree, 12 for the top's detailed routing and ECO passes of runs 20 and 21, 7 for the detailed route of run 16, and 6 for the top's placement; the release layout of runs 23 and 24 used 12 for every stage of both levels.
- The top's margins are thin: setup +10.4 ps at 25G, SS, and hold +5.7 ps at FF (run 24). The ECO passes' own readings were 16 to 43 ps more optimistic than sign-off on the release layout until the third pass read the routed wires again and kept the wires of VT-swapped nets; its last reading was +17.1 ps against sign-off's +10.4 ps.
- `flow/scripts/eco_top_last.tcl` opens by naming two of its steps (the cells of the first round and the placement source); its later steps, the routed re-reading and the kept wires of VT-swapped nets, are described at their own code. The header was left so, since any change to the file would rebuild the release layout's third pass.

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

The top of release 1.0.1 after routing and its three ECO passes (run 27):
partitions in grey in the corners, SRAMs in blue, standard cells in green, pins
in magenta.

**Release 1.0.1 is commit ffbf638, signed off at both levels.** One
`make -j2 signoff NUM_CORES=12` of it, in a fresh clone at a path not used
before and with no `build/` folder, built both levels to GDS in 3 h 32 min and
gave SIGNOFF PASS at the partition (27 checks) and the top (29 checks), and flat
timing, the targets script (24 targets), both scan shifts, the four-state check
and the mux pulse test passed (run 27). `signoff run --release` then passed
at each level, run on its own (partition 27 checks, top 29), and `make handoff`
built all 34 views from this layout (HANDOFF PASS). The lock check is not
applicable in that clone, which lies outside the workspace that holds the
locked files, and `signoff lock` passes in the project checkout at the same
commit. Nothing was pending at ffbf638. The
top's figures rest on the typical-only SRAM views and are estimates.

Release 1.0 (b20dbdc, run 24) did not rebuild from committed files. Its top
came from build stages kept from run 23, whose placement had read the
partition's placed views, while a plain build from empty read the routed views
and made another layout, on which the ECO passes then stopped (run 26). Its
figures stay in the table below, marked as not rebuilt.

**Release 1.1, power recovery by clock gating, is in work on this branch. It is
not signed off and not released.** Its RTL puts every SRAM clock pin and 69 register groups of
the top behind clock gates (83 ICGx1 in all) and selects the learning queue's
head with one-hot copies of its pointer. The locked bench passes on it, with
clock gate checks of its own (run 28 measured the activity that the gates
were chosen from). `make -j2 signoff NUM_CORES=12` of this branch builds it
to GDS (run 32, layout of 979475d, 3 h 18 min): with the record written from
that layout, sign-off passes at both levels (28 checks at the partition and 30 at
the top, d9c26cf), and so do flat timing, both scan
shifts, the four-state check and the mux pulse test, while the targets script
fails three of its 24 targets (run 33): the core skew across the hierarchy is
169.5 ps at SS in both rates against the 100 ps target, and the top starts at
51.9% utilization against 53 +- 1%. Each of the three stands in
`signoff/pending` with its figure and cause. The figures in the table below are
those of release 1.0.1. To build release
1.0.1 again, check out ffbf638 in a fresh clone and run
`make -j2 signoff NUM_CORES=12` there: run 30 did so on another machine of the
same kind and got every database of run 27 back, bit for bit, in 3 h 45 min.

Release 1.0.1 draws 105.96 mW at SS in `func_25g` and 83.60 mW in `func_10g`
on the bench's workload (run 30, estimate). The 14 SRAM clock pins take
44.1 mW of the first, the views charging each edge whatever the enables, and
see an access in 3.6% of cycles. The plan's gates are expected to save about
42.5 mW there and 5 to 8 mW in the top's registers and clock leaves, against
the release 1.1 target of at most 80.0 mW. The gated top of run 32 draws
55.5 mW at SS in `func_25g` on the same workload (estimate), its twelve SRAMs
0.15 to 0.48 mW each and its clock tree and gates 7.4 mW.

RTL is frozen at df9f4aa. Later RTL changes need a reason from a report, a
review finding or a failing test. Since then, eb46f50 declared the meter's stage
timestamps as a packed array (run 17), and 4e80114 reads two forwarding picks of
the meter from the match flags that synthesis had merged them into, so that
sign-off's RTL comparison can pair every register (run 21).
For release 1.1, the clock gates (83775b7, 4153b2f) and the learning queue's
head select (e781384) change the RTL, with run 28 and run 27 as their reasons.

## Targets and results

| target | specification | release 1.0.1 (run 27, ffbf638) | release 1.0 (run 24, not rebuilt) |
|---|---|---|---|
| core clock, 25G, after placement | 853.333 ps, aim no worse than -43 ps | ifp_port +58.4 ps, oita_ifp -44.4 ps (slow corner, runs 10 and 12, 004349f) | same |
| core clock, 25G, routed, sign-off | worst slack >= 0 | ifp_port +18.4 ps; oita_ifp +25.3 ps (estimate) | +18.4 ps; +10.4 ps |
| hold, every mode and corner, sign-off | worst slack >= 0 | ifp_port +6.2 ps; oita_ifp +5.8 ps (estimate) | +6.2 ps; +5.7 ps |
| setup and hold, flat across both levels | worst slack >= 0 | +8.4 ps at 25G SS; +5.8 ps at FF; shift across the boundaries +24.6 ps at FF (estimate) | met; +26.3 ps |
| clock slew, sign-off | at most 60 ps | oita_ifp 49.5 ps (estimate) | 49.2 ps |
| port register skew, sign-off | at most 5% of the period (42.667 ps at 25G) | 27.0 ps at SS (estimate) | 30.5 ps |
| core insertion from the mux | at most 595 ps | 388.5 ps at SS in both rates, 271.7 ps at FF, flat (estimate) | 375.5 ps |
| core skew across the hierarchy | at most 100 ps | 97.6 ps at SS, 82.2 ps at FF, flat (estimate) | 81.5 ps |
| rx insertion and skew | at most 350 ps and 80 ps | 310.7 ps (rx_clk_2), 292.6 ps (rx_clk_1), 198.3 ps (ports 0 and 3); skew 19.7 ps; at SS, flat (estimate) | 302.6 ps; 19.7 ps |
| scan-shift rx_clk to core_clk at each partition | within 30 ps | up to 6.5 ps at SS and 13.2 ps at FF, flat | 5.7 and 12.2 ps |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, plan corrected to 12,000 (run 1, de967da) | same |
| top size, own logic | 44,375 cells (plan corrected from 16,000 at the first synthesis) | 42,429 synthesized, buffers and ties aside, within 1.5 times the plan | same |
| outline area | at most 3,560 um2 partition, 74,400 um2 top | 3,529 um2 and 73,680 um2 | same |
| starting utilization | 58% partition, 53% top | 58.0%, 53.0% | same |
| outline aspect | height 1.25 x width | 1.250, 1.250 | same |
| channels between hard objects | under 10 um | 2.14 um at most (the east VLAN bank to u_port3) | same |
| SLVT share | at most 25% of cells | 15.4% partition, 7.4% top, 11.1% over the whole block | 15.4%, 7.5%, 11.2% |
| static IR drop | 1% partition, 2% top | partition 0.34% on VDD and 0.41% on VSS; top 0.77% on VDD and 0.80% on VSS (estimate) | same |
| frame interval, saturation | at most 16 core cycles | 16 (bench, af039c1) | same |
| latency at the east edge | 32 cycles for every word | spread of 1 cycle from rx pin to tx pin over every run (bench, af039c1) | same |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | same |
| control outputs after reset | never unknown | 0 unknown in 400 cycles | same |
| scan chains of the routed layout | every chain shifts a pattern end to end | 4 of 4 in the partition, 20 of 20 at the top, 0 errors | same |
| bench | every run passes | 12 of 12 at both levels, and the partition's configuration and slot benches; mutants pass at both levels (1bf1e5f) | same |
| line and branch coverage | at least 90% | ifp_port 99.1% and 97.1%, oita_ifp 99.3% and 97.8% | same |

Figures of the top rest on the typical-only SRAM views and are estimates. The
figures of release 1.0.1 come from its one build (run 27). Flat timing reads
both levels' final netlists and sign-off parasitics in one session, with the
partitions' own crossing bounds and the port budgets' reference registers of
the top's sign-off.

Wall time of that build on 15 cores, by stage, with the partition beside the
top under `make -j2` (full list in runs/22_release_1_0_1.rst):

| stages | time |
|---|---|
| partition: synthesis to placement, and its placed views | 5 min |
| partition: tree, routing, hold round, views | 34 min (routing 29 min) |
| top: synthesis, floorplan and placement, beside the partition | 21 min (placement 18 min) |
| top: tree step and mode repair | 14 min |
| top: global route and mode repair | 11 min |
| top: detailed route and final report | 31 min |
| top: ECO, three passes | 89 min |
| partition sign-off and its checks, beside the top's tree | 7 min |
| top sign-off | 24 min |
| top scan shift, flat timing, targets | 6 min |
| whole build | 3 h 32 min |

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`); the integration notes give the clock arrival at the port registers and the power of release 1.0 (run 24) |
| reference model and bench | 12 runs at the top, and benches of the configuration bus and of the slots at the partition, all pass; coverage checked in CI at both levels |
| RTL | complete at full size; frozen at df9f4aa, with the two changes named above |
| scan | 20 chains stitched by location; the shift simulation passes on both routed levels of run 27 |
| partition | routed to GDS at SLOTS = 6 with SLVT trees; rx_rst_n timed for hold in shift (run 25); SIGNOFF PASS with 27 checks on the layout of run 27, equal to run 23's |
| top | floorplan of run 18, trees of runs 19 to 22 with the tod leaf, PLL branches, rate select and test_mode tree in the tree step (run 26), routed with 0 violations and taken through three ECO passes (run 27); SIGNOFF PASS with 29 checks; nothing was pending at ffbf638 |
| own checks | on the layout of run 27 flat timing passes in every mode and corner, the targets script passes all 24 targets, and mux pulse, four-state and both scan shifts pass; the reset bypass proof passes, and fails on its planted case, in CI; so does the test of the configuration reader that the targets script takes its databases from, which refuses each of five planted faults (a key set twice, a missing include, an unknown variable, an include loop, a missing key) |
| release 1.1 RTL and tests | clock gates and head select in the RTL; the locked bench passes unchanged (12 runs, also from random starts) and the four-state check passes; the clock gate checks run as an extra bench and fail on a planted open and a planted closed gate; coverage 99.5% of lines and 98.2% of branches; mutants 27 of 30 and 15 of 20 caught (d5301a3); sign-off's gate-level simulation, equivalence and RTL comparison pass on the final netlist of run 32 |
| release 1.1 plan | clock gating section of the specification, reviewed (R29 to R37 in the review table) |
| release 1.1 layout | routed by `make signoff` (run 32, 979475d), 0 router violations, two ECO passes, the second finding nothing under its bars; SIGNOFF PASS at both levels with the record written from it; clock slew at TT 34.8 ps, the tod registers on two leaves; setup +4.4 ps at SS and hold +5.5 ps at FF (estimate); power 55.5 mW at SS in `func_25g` (estimate); flat timing, both scan shifts, four-state and mux pulse pass; the targets script measures all 24 targets on it and fails three, each in `signoff/pending`: core skew across the hierarchy 169.5 ps at SS in both rates (target 100 ps) and starting utilization 51.9% (53 +- 1%); outline 1.250, layers M1-M7, SLVT 9.0% of the top's cells and 12.1% of the whole block's, widest channel 2.14 um (run 33); placement alone (run 31) and tree step trials (run 29) came first |
| repeatable build | two clones at different paths gave equal databases through the top's tree step (run 27); the build reads only committed files, `NUM_CORES` and the tool versions |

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
| `make signoff` | `make layout`, then `signoff run` on both levels and the project's own checks; with `-j2` the partition's flow and sign-off run beside the top's |
| `make handoff` | `make layout`, then the database, GDS, LEF, netlist, SPEF, and Liberty and SDC for each mode, of both levels in `build/handoff`, and a check that none is missing or empty |
| `make pin-order` | regenerates the pin-order tables in `doc/` from the hand-off LEF |
| `make mux-pulse`, `make four-state` | two of the project's own checks |
| `make grt-probe-oita_ifp`, `make cts-probe-oita_ifp` | a trial global route, or a trial tree (`CTS_PROBE_ARGS`), on the placed top, to judge a change before the real stages |
| `make learn-probe-oita_ifp` | loads and worst path of the learning queue's head select on the placed top |
| `make clock-gate-plant` | the clock gate checks on a planted open gate and a planted closed gate, which must both be reported |
| `checks/power_breakdown.py build/signoff/NAME` | sign-off's power by group, each macro and the top's cells by unit; `signoff/oita_ifp_10g.toml` measures power in `func_10g` |
| `checks/signoff_config.py CONFIG KEY` | one key of a sign-off configuration, such as `files.odb`, read through its includes and `[vars]` as sign-off reads it (`-D NAME=VALUE` overrides a variable) |
| `checks/skew_report.sh` | the earliest and latest core registers by level and the partition branches stage by stage, on the final layout |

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
records are in `build/stamps/`, with each stage's start and duration, and
removing one makes its stage run again. `NUM_CORES` is part of every flow
command, so a build must keep the count it started with: `make handoff` after
`make signoff NUM_CORES=12` needs `NUM_CORES=12` too, or it builds everything
again.

## Known weaknesses

- The partition's assertions start once `rst_n` has been low for one edge. Under gate-level simulation from random starts, the reset pipe can pulse low before the real reset, so a check may start too early; the top's units wait for four low edges.
- The reworked FDB learning-queue pointer drives about 460 loads into the head-row check. On the layout of run 27 the 25G setup of every ECO pass was set by the far end of one 57-load net there (a BUFx16f driving 64 fF, its far NAND2 taking 126.6 ps after the first pass), and the routed figure moved with how the router ran that net: -1.1 ps after the first pass, -5.4 ps after the second and +25.3 ps at sign-off after the third. The ECO's reading did not predict it, since the resizer times a net that it changes on a placement estimate and the re-reading keeps the old routed parasitics of a net whose driver was resized. A second driver for that net's far loads, tried on the second pass's layout, took the re-read figure from -5.6 to +5.9 ps; it was not routed and is not in the flow.
- Learns of one FDB row are written at most one every 6 core cycles, so four ports that learn stations of one row at the rated load overflow the learning queue. The integration notes' known limits give the load and the wait.
- The ECO stage times the nets that a pass makes on a placement estimate until they are routed, so it runs in passes, each on the last routed layout, until a pass finds nothing under its bars (15 ps of setup, 3 ps of hold) or after three. The resizer of this OpenROAD release (26Q2) estimates anew from placement every net that it changes, one whose load it only swapped to another VT too, and its repair command switches to the global router's incremental mode on a fully routed design, where the router's net map lacked nets and the session crashed (SIGSEGV in `GlobalRouter::addDirtyNet` and `getPinGridPositions`, run 24). The ECO therefore answers the resizer's routed-design test with no during each repair, reads the routed wires again after each setup repair and repairs up to three times, repairs to a 25 ps setup margin, and keeps the wires of nets changed only by VT swaps in place. The cause inside the global router was not found. On run 27 a session repaired hold only where its mode read under the bar before its setup repair, and the first pass's 25G session ended at +0.8 ps of hold, left to the next pass. A session now reads hold again after its setup repair and repairs it in the same session; this has not yet run on a layout.
- The MAC clocks of `u_port1` and `u_port2` cross about 205 um from the west pins and reach their flops 292.6 and 310.7 ps after their ports, flat at SS (run 27), within the 350 ps target by 39 ps; ports 0 and 3 take 198 ps.
- The partition times hold from `rx_rst_n` in `scan_shift` against `core_clk`, as the top times `rx_rst_n_0` to `rx_rst_n_3` on `scan_clk` (run 25). Only the partition's `scan_shift` views carry that check, because `test_mode` opens the path past the receive reset synchronizers. The top's repair reads those views in its shift sessions, but the top's sign-off takes one view a corner for every mode, the flow-mode views, and so does not see that check. Flat timing does.
- Flat timing times the port budgets against the reference registers that the top's sign-off chose, read from its effective constraints, so it needs a sign-off run of the same layout first.
- Flat timing applies the partitions' own crossing bounds (rx_clk to core_clk and back, no hold) and their receive reset's shift exception at the synchronizers by itself, since the top's constraints do not reach inside the partitions. A change to those bounds must be made in both places.
- Eight mutants survive the mutant check, within its bar, and none of them changes an outcome that the interface fixes. At the partition, a lost abort term would let the errored word that closes a frame cut by a receive reset take a start marker from the FIFO entry under the reader. A MAC presents a frame's words in consecutive receive cycles, so that entry already holds the frame's next word when the reset stops the reader, about three core cycles after it falls.
- Four of the top's survivors change nothing at the ports. The FDB clear visits its rows in another order, which the interface leaves free, and the merge clears one bit of its response vector in cycles without a response. The aging scanner makes one more probe as it stops, and its times are reloaded before a restart uses them. The FDB banks read an unused row when idle.
- Three more of the top's survivors move work only within the windows that the interface allows. A stream-filter write may take the issue stage at once rather than in a free cycle or after 12, which delays one lookup by a cycle at most, and the FDB arbiter may start its rotation only at ports 0 and 1, which still serves four lookups on one bank in four cycles. The request-queue head mutant needs a request to wait the full 8 cycles in its queue, which only a forced stream-filter write in a round of four requests can cause, and a write from a configuration frame on port 0 always finds the free cycle that port 0's own 16-word frame leaves.
- The detailed router of this OpenROAD release (26Q2) stops an incremental route with DRT-1231 where a kept wire was cut at a worker boundary inside its own pin bar and the box on the far side is routed again (run 26). The ECO's route session takes the wires off such nets (40 on run 23's first pass) before it routes. The wires that the ECO route makes can in principle be cut so in its own first iteration. The make rule has no full-route fallback any more, so such a stop would end the ECO stage with an error.
- `make` runs with 4 threads unless NUM_CORES is given. Runs 23 and 24 used 12 for every stage of both levels, and release 1.0.1 (run 27) used 12 with `make -j2`. A build repeats exactly only at the same thread count.
- Margins left on the release 1.0.1 layout: core skew across the hierarchy 97.6 ps at SS against 100 ps, hold +5.8 ps at FF, flat 25G setup +8.4 ps at SS. The ECO stage ran all three passes and stopped on its limit, not on a pass that changed nothing. The lock check reads not applicable in a clone outside the workspace that holds the locked files; `signoff lock` passes in the project checkout at the same commit.
- Release 1.1 keeps the die of release 1.0.1 for chip integration, and its gated netlist, 873 um2 smaller, then starts at 51.9% utilization, outside the floorplan check's 53 +- 1% (runs 31 and 32). A die sized at 53% no longer holds the VLAN pair between the partitions (run 29). The targets script fails on it, and it stands in `signoff/pending`.
- The tree step of the gated top (run 29) hangs each gate's clock pin on the register tree by measured arrival. The gates slowed the nets they hung on, the gated flops spread from 278 to 479 ps, and the core skew came to 200.7 ps; padding the early gated branches brought it to 172.1 ps. A gated branch takes 70 to 114 ps from its gate to its flops, and the nets within 80 um of the latest gates (the gate engines') offer no tap that early, so the next step is a tap buffer for each gate or shallower gated subtrees. Release 1.0.1's own 97.6 ps is set by the partition branches, not the top: one RVT BUFx2 padding `u_port3` for routing offsets measured on older trees, 44.6 ps late, and `u_port1` 24.4 ps early (run 30). The balance changes that follow from that took the gated top's trial from 172.1 to 138.2 ps at the tree step's estimate (run 29, trial 8), the partitions' pins then within 3 ps of each other. The routed gated top of run 32 reads a core skew across the hierarchy of 169.5 ps at SS, flat; the targets script fails on it in both rates, and both stand in `signoff/pending`.
- The clock gate checks run as an extra bench, in the coverage and mutant checks, and not in the bench or gate-level checks, because the main bench must not reach inside the design. Sign-off's mutant builds flatten the top, so only the 14 macro pin checks bind there.
- The mutant check on the gated RTL (d5301a3) draws eight survivors, as before. Two of them now feed clock gates: the request-queue head mutant above (`count == 2` stuck at 0 in the head's load from the second entry, which no run reaches) and an FDB bank enable stuck at 1, the idle bank reads above, which the bank's gate follows, so the gate checks agree with it. Neither has a test that catches it yet.
- The partition's floorplan and placement stages take the floorplan script as an input, so a change to the top's part of it runs them again; on run 31 they gave the same databases.

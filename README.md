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

![oita_ifp after placement](runs/oita_ifp_placed.png)

The top after placement (run 12): partitions in grey in the corners, SRAMs in
blue, standard cells in green, pins in magenta.

**The design is not signed off.** The partition has a routed layout and a full
`signoff run` with a verdict (FAIL, run 11), whose misses are mended in the
constraints but not yet rebuilt and checked. The top has been placed, given its clock
tree and globally routed against the routed partition, and is far from timing
closure. The open items are listed below and in `signoff/pending`.

RTL is frozen at df9f4aa. Later RTL changes need a reason from a report, a
review finding or a failing test.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, 25G, after placement | 853.333 ps, aim no worse than -43 ps | ifp_port +58.4 ps, oita_ifp -44.4 ps (slow corner) | runs 10 and 12, 004349f |
| core clock, 25G, after routing | worst slack >= 0 | ifp_port +13.5 ps in the flow, and sign-off fails on rx_rst_n (-117 ps recovery) and scan_out[1] (-17.8 ps); oita_ifp -198.1 ps on 14 endpoints after repair at global route (estimate) | runs 11 and 14, 2401d61 and 614be6c |
| hold, FF | worst slack >= 0 | ifp_port +4.1 ps in the flow, sign-off hold passes; oita_ifp -70.2 ps at global route (estimate) | runs 11 and 14 |
| core insertion from the mux | at most 595 ps | top flops at a mean of 639 ps, partition flops 624 to 642 ps, at global route (open, estimate) | run 14, 614be6c |
| core skew across the hierarchy | at most 100 ps | 130 ps between two flops of one path at global route (open, estimate) | run 14, 614be6c |
| scan-shift rx_clk to core_clk at each partition | within 30 ps | 0.4 to 7.0 ps after the tree at SS (estimate); FF not yet measured | run 13, 614be6c |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, plan corrected to 12,000 | run 1, de967da |
| top size, own logic | about 16,000 cells | 44,375 (open) | run 1, de967da |
| starting utilization | 58% partition, 53% top | 58.0%, 53.0% | runs 10 and 12, 004349f |
| outline aspect | height 1.25 x width | 1.250, 1.250 | runs 2 and 3, de967da |
| SLVT share | at most 25% of cells | 6.5%, 6.5% | runs 2 and 3, de967da |
| frame interval, saturation | at most 16 core cycles | 16 | bench, df9f4aa |
| latency at the east edge | 32 cycles for every word | spread of 1 cycle from rx pin to tx pin over every run | bench, df9f4aa |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | mux pulse test, 614be6c |
| control outputs after reset | never unknown | 0 unknown in 400 cycles | four-state check, 614be6c |
| scan chains of the routed partition | every chain shifts a pattern end to end | 4 of 4 chains, 0 errors | scan shift check, run 11 |
| bench | every run passes | 11 of 11 at both levels | df9f4aa |
| line and branch coverage | at least 90% | ifp_port 99.1% and 97.1%, oita_ifp 99.3% and 97.8% | coverage check, ca871a4 |

Figures of the top rest on the typical-only SRAM views and are estimates.

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| reference model and bench | 11 runs, all pass; coverage checked in CI at both levels |
| RTL | complete at full size; frozen at df9f4aa |
| scan | 20 chains stitched by location; the shift simulation passes on the routed partition |
| partition | routed to GDS at SLOTS = 6 (run 11); full sign-off FAIL with 24 checks passed and slack, exceptions and record failing; a rebuild with the mended constraints (run 16) was stopped in detailed routing, so the mends have no layout or verdict yet |
| top | placed, clock tree and global route against the routed partition (runs 12 to 14); detailed routing (run 15) was stopped after its first pass, which left 17,936 violations; no GDS and no sign-off run yet |
| sign-off | partition: one full run (run 11); top: none yet |
| own checks | mux pulse, four-state and the partition's scan shift pass; flat timing, targets and the top's scan shift await the top's sign-off run |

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
| `make layout` | both levels to GDS, with the partition's timing views |
| `make signoff` | `make layout`, then `signoff run` on both levels and the project's own checks |
| `make handoff` | copies GDS, LEF, Liberty, netlist, SPEF and SDC to `build/handoff` |
| `make mux-pulse`, `make four-state` | two of the project's own checks |
| `make grt-probe-oita_ifp`, `make cts-probe-oita_ifp` | a trial global route, or a trial tree (`CTS_PROBE_ARGS`), on the placed top, to judge a change before the real stages |

`build/` holds every result and may be a link to a larger disk.

## Known weaknesses

- The partition's assertions start once `rst_n` has been low for one edge. Under gate-level simulation from random starts, the reset pipe can pulse low before the real reset, so a check may start too early; the top's units wait for four low edges.
- The reworked FDB learning-queue pointer drives about 460 loads into the head-row check. A scratch estimate before placement gave -9 ps on that path; it was not among the worst paths of runs 12 to 14.
- With a 2 ns aging step and all four ports learning in the same cycle, the unit bench dropped 23 learns; at the rated load none are dropped.
- The top's clock tree uses BUFx24 at every level and spends most of the 595 ps limit before the leaves, and at global route two branches of it differ by 130 ps on one path (run 14). The long branch to the partitions has 250 to 357 ps of slew at their pins at the placement estimate.
- The placement estimate misses the top's detours round the central column of SRAMs, so its slack reads some 450 ps better than global routing (runs 12 and 14).
- `make` runs the partition with 4 threads unless NUM_CORES is given; the runs recorded here used 8 for the partition and for the top's tree and routing, and 6 for the top's placement.

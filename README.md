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

The top after placement (run 3): partitions in grey in the corners, SRAMs in
blue, standard cells in green, pins in magenta.

**The design is not signed off.** No full `signoff run` has given a verdict at
either level yet. Both levels have been routed to GDS, the top against stale
partition views and far from timing closure, and the open items are listed below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, 25G, after placement | 853.333 ps, aim no worse than -43 ps | ifp_port +58.4 ps, oita_ifp -43.9 ps (slow corner) | runs 6 and 7, ae6288f |
| core clock, 25G, after routing | worst slack >= 0 | ifp_port +17.8 ps (SLOTS = 4 layout); oita_ifp -598.7 ps routed, on stale partition views (estimate) | runs 5 and 9, 942ad28 and ecdbfdd |
| hold, FF | worst slack >= 0 | ifp_port +4.7 ps; oita_ifp -85.2 ps routed (estimate) | runs 5 and 9 |
| core insertion from the mux, top flops | at most 595 ps | 578 to 672 ps after the tree, slow corner (open, estimate) | run 7, ae6288f |
| scan-shift rx_clk to core_clk at each partition | within 30 ps | 8 to 13 ps at SS, 23 to 60 ps at FF (open, estimate) | run 7, ae6288f |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, plan corrected to 12,000 | run 1, de967da |
| top size, own logic | about 16,000 cells | 44,375 (open) | run 1, de967da |
| starting utilization | 58% partition, 53% top | 57.6%, 53.1% | runs 2 and 3, de967da |
| outline aspect | height 1.25 x width | 1.250, 1.250 | runs 2 and 3, de967da |
| SLVT share | at most 25% of cells | 6.5%, 6.5% | runs 2 and 3, de967da |
| frame interval, saturation | at most 16 core cycles | 16 | bench, df9f4aa |
| latency at the east edge | 32 cycles for every word | spread of 1 cycle from rx pin to tx pin over every run | bench, df9f4aa |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | mux pulse test, 865317f |
| control outputs after reset | never unknown | 0 unknown in 400 cycles | four-state check, 6905209 |
| bench | every run passes | 11 of 11 at both levels | df9f4aa |

Figures of the top rest on the typical-only SRAM views and are estimates.

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| reference model and bench | 11 runs, all pass; line and branch coverage above 90% at both levels (measured on a copy without the aging run, 966fea3) |
| RTL | complete at full size; not frozen |
| scan | 20 chains stitched by location; shift simulation passes on the placed partition |
| partition | routed to GDS at SLOTS = 4; rebuild at SLOTS = 6 past global routing |
| top | routed to GDS with 0 router violations against stale partition views; setup -598.7 ps |
| sign-off | `--only` and `--early` runs; no full run with a verdict |
| own checks | mux pulse and four-state pass; flat timing, targets and scan shift await routed results |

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

`build/` holds every result and may be a link to a larger disk.

## Known weaknesses

- The partition's assertions start once `rst_n` has been low for one edge. Under gate-level simulation from random starts, the reset pipe can pulse low before the real reset, so a check may start too early; the top's units wait for four low edges.
- The reworked FDB learning-queue pointer drives about 460 loads into the head-row check. A scratch estimate before placement gave -9 ps on that path; the flow has not been run on it.
- With a 2 ns aging step and all four ports learning in the same cycle, the unit bench dropped 23 learns; at the rated load none are dropped.
- The partition's scan-shift hold ECO round sees 9 to 15 failing endpoints in its own session where sign-off saw 268, and the cause is not found.

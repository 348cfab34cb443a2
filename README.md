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
blue with their pins in red, standard cells in green.

**The design is not signed off.** The table below gives what has been measured
so far; every open item is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, 25G | 853.333 ps, worst slack >= 0 | ifp_port +57.8 ps, oita_ifp -161.7 ps after placement, before repair (slow corner) | runs 2 and 3, de967da |
| partition size | about 21,000 cells (planned) | 11,759 at SLOTS = 6, so the plan is corrected to 12,000 | run 1, de967da |
| top size, own logic | about 16,000 cells | 44,375 (open) | run 1, de967da |
| starting utilization | 58% partition, 53% top | 57.6%, 53.1% | runs 2 and 3, de967da |
| outline aspect | height 1.25 x width | 1.250, 1.250 | runs 2 and 3, de967da |
| SLVT share | at most 25% of cells | 6.5%, 6.5% | runs 2 and 3, de967da |
| frame interval, saturation | at most 16 core cycles | 16 | bench, f3e8053 |
| latency spread at the east edge | one word every cycle, 32 cycles | spread of 1 cycle over every run | bench, f3e8053 |
| clock-mux pulses | none under 426.6655 ps in 2,000 switches | shortest 426.667 ps | mux pulse test, 865317f |
| no unknown control output after reset | | 0 in 400 cycles | four-state check, 6905209 |

The top's figures rest on the typical-only SRAM views and are estimates.

## Status

| item | state |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| reference model and bench | 11 runs; all but the aging run pass (`signoff/pending`) |
| RTL | complete at full size; not frozen |
| placement, both levels | done |
| scan chains, clock trees, routing, GDS | in progress |
| sign-off | not run in full |

## Building

The tools are those of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off and is needed for every check
below. Python 3.11 with the standard library runs the model and the scripts.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the bench on the RTL through `signoff` |
| `make place-ifp_port`, `make place-oita_ifp` | both levels through placement |
| `make mux-pulse`, `make four-state` | the project's own checks |

`build/` holds every result and may be a link to a larger disk.

# Dupnitsa-GFE

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
takes the ODUflex payload as 256-bit words on `clk_otn`, finds the GFP-F
frames (ITU-T G.7041), checks the Ethernet frames and stores the good ones in a
32 KB buffer of sixteen SRAMs, and hands them to the FlexE shim as four 64b/66b
blocks a `clk_core` cycle. It is one flat ASAP7 block, `gfe`, with 23 SRAM
macros, built for 1.125 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/gfe_final.png)

**Status: not signed off.** The first full sign-off run (r08) failed on hold
at FF by 0.8 ps, static VDD drop and mutants; fixes for the first two are in
the flow but the layout has not been signed off again. Figures below come from
runs r06 to r08 (RTL b05702f); later commits changed the extraction (a
SYNC-entry fix), the routing hold margin and the M8/M9 pitch, which no sign-off
run has judged yet.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| setup at SS, placed, ideal clocks | WNS at least -44 ps | +23.1 ps | r06 |
| setup at SS, sign-off | met | met | r08 |
| hold at SS and FF, sign-off | met | SS met, FF -0.8 ps (one pin) | r08 |
| insertion delay clk_core, every sink | at most 350 ps | 284.3 to 326.7 ps | r07 |
| insertion delay clk_otn, every sink | at most 350 ps | 293.0 to 309.5 ps | r07 |
| port registers | 270 to 350 ps | 295.4 to 306.3 (core), 293.2 to 309.5 (otn) | r07 |
| skew among sinks without offset | at most 80 ps | 42.4 ps (core), 16.4 ps (otn) | r07 |
| scheduled offsets | within 100 ps of nominal | none needed | r07 |
| hold buffers | under 10% of cell area | 7.24% | r07 |
| SLVT cells | at most 35% | 0% | r07 |
| static IR drop | at most 3% per rail | VDD 6.24%, VSS 2.77% (sign-off); 2.26% estimate at the floorplan | r08, r06 |
| throughput, workload run | at least 22.2 bytes a cycle | 28.64 | bench |
| router violations, antennas, DRC, LVS | none | none | r07, r08 |
| instances | about 50,000 planned | 67,365 after synthesis, 76,784 placed | r06 |
| `SKID_DEPTH` | 4 to 7, at or above its floor | 6 (floor 6) | r06 |
| utilization | 52% | 52.3% | r06 |
| outline | 2:1 | core 296.24 x 149.04 um, die 300.56 x 153.36 um | r06 |

The planned size could not be reached with any legal skid depth; the
specification corrects it with the measured figure.

## Closed and open

Closed: the RTL of all six units at full size, the reference model and the
twelve-run bench (all pass in Verilator and in the simulator), constraints for
`func` and `shift`, the flow from synthesis to GDS, the floorplan and scan
check, the four-state reset check, the scan shift through all ten chains, the
clock-tree and cell-share checks, and 24 of the sign-off checks in r08.

Open, each with its figure in `signoff/pending`: VDD static drop, hold at FF,
mutants (70% with one bench run listed at the time), and the record of
sign-off figures. The RTL is not frozen yet.

## Use

The project needs the sign-off command `signoff` on the machine, and the
tools listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), with the ASAP7 platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: generated cases, model tests, the bench in both simulators, sign-off lock, design, bench and coverage, the flow to the placed design with its checks and bad cases, equivalence, the early sign-off run, the reset and scan checks |
| `make place`, `make gds` | the flow to the placed design, or to the merged GDS |
| `signoff run signoff/gfe.toml` | the full sign-off |

Documents: `doc/specification.rst` (the plan), `doc/interface.rst` (ports,
registers, protocols, resets), `doc/design_review.rst` (review findings).
Runs and their records are in `runs/`.

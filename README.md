# Dupnitsa-GFE

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
takes the ODUflex payload as 256-bit words on `clk_otn`, finds the GFP-F
frames (ITU-T G.7041), checks the Ethernet frames and stores the good ones in a
32 KB buffer of sixteen SRAMs, and hands them to the FlexE shim as four 64b/66b
blocks a `clk_core` cycle. It is one flat ASAP7 block, `gfe`, with 23 SRAM
macros, built for 1.125 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/gfe_final.png)

**Status: signed off.** The full sign-off ended in SIGNOFF PASS in run r13,
at commit 2c550eb, with its figures in `runs/signoff.csv`. The RTL is frozen
at e53a761. The figures below come from the layout of that RTL: the flow run
r11 (commit e53a761, grid of 45c045f) and the sign-off runs r11 to r13, which
read the same figures, unless a row names another run. Later commits change
only documents and one RTL comment, after which synthesis gives the same
netlist, byte for byte.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| setup at SS, sign-off, both modes | met | +48.8 ps (func), +713.6 ps (shift) | r11 |
| hold at SS and FF, sign-off, both modes | met | +7.4 ps func FF, +4.8 ps shift FF, +25.5 ps func SS | r11 |
| setup at SS, placed, ideal clocks | WNS at least -44 ps | +19.1 ps | r11 |
| insertion delay clk_core, every sink | at most 350 ps | 291.2 to 332.9 ps | r11 |
| insertion delay clk_otn, every sink | at most 350 ps | 304.2 to 321.4 ps | r11 |
| port registers | 270 to 350 ps | 303.1 to 324.0 (core), 304.2 to 321.4 (otn) | r11 |
| skew among sinks without offset | at most 80 ps | 41.7 ps (core), 17.3 ps (otn) | r11 |
| scheduled offsets | within 100 ps of nominal | none needed | r11 |
| hold buffers | under 10% of cell area | 7.99% | r11 |
| SLVT cells | at most 35% | 0% | r11 |
| static IR drop, stated macro powers added | at most 3% per rail | VDD 2.48%, VSS 0.97% | r11 |
| throughput, workload run | at least 22.2 bytes a cycle | 28.64 | r11 (bench, test=workload) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | r13 |
| coverage | 90% of lines and branches | 99.6% lines, 97.3% branches | r13 |
| router violations, DRC, LVS | none | none | r11 |
| instances | about 50,000 planned | 68,088 after synthesis, 77,406 placed | r11 |
| `SKID_DEPTH` | 4 to 7, at or above its floor | 6 (floor 6) | r06 |
| utilization | 52% | 52.1% placed | r11 |
| outline | 2:1 | core 296.24 x 149.04 um, die 300.56 x 153.36 um | r06 |

The planned size could not be reached with any legal skid depth; the
specification corrects it with the measured figure. The clock-tree,
cell-share and scan figures come from the project's own checks on the final
netlist of r11; the rest are sign-off's.

## Closed and open

Closed: the RTL of all six units at full size, frozen at e53a761; the
reference model and the twelve-run bench, passing in Verilator and in the
simulator; constraints for `func` and `shift`; the flow from synthesis to
GDS; the full sign-off, which passed every check but the record of figures
in r11 and ended in SIGNOFF PASS in r12 and, with the final bench, in r13;
the floorplan and scan check, the four-state reset check, the scan shift
through all ten chains, and the clock-tree and cell-share checks, each seen
to fail on its bad inputs.

Open and left out:

- Four control mutants of sign-off's draw survive (91, 93, 100 and 103), and
  three mutants of a second draw (31, 94 and 99). We found no legal input
  that reaches them. The records of runs r11 and r13 give the reason for
  each, or say where we found none. They are reasons, not proofs.
- The smallest margins are hold at FF: 4.8 ps in shift and 7.4 ps in func.
- Sign-off's DRC deck ran on a sample of 100 of the 496 windows (a second
  sample of 100 passed too, r13). Its RTL comparison rests on random cycles
  for 391 of 43,166 points, equivalence is compared with `scan_en` at 0, and
  the SRAM timing views are typical only.
- Two SYNC entries in one word are not separated by the descrambler, so
  bytes between them see the old history (specification, Unit interfaces).
- The RTL assertions can fire under a simulator's random two-state start
  before reset. The bench starts from reset and passes.
- The instance count is 68,088 after synthesis against 50,000 planned.

## Use

The project needs the sign-off command `signoff` on the machine, and the
tools listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), with the ASAP7 platform in `$FLOW_HOME`. Make `build/` a link
to a scratch folder before a run.

| command | what it does |
|---|---|
| `make ci` | the test command: generated cases, model tests, the bench in both simulators, sign-off's lock, design, bench, coverage and mutant groups, the flow to the placed design with its checks and bad cases, equivalence, the early sign-off run, the reset and scan checks and the back-end checks' bad inputs |
| `make place`, `make gds` | the flow to the placed design, or to the merged GDS |
| `make check_clock_tree check_cell_share` | the clock-tree and cell-share checks on the final netlist |
| `make scan-check SCAN_DEF=build/gfe/6_final.def` | the scan shift through every chain of the final netlist |
| `signoff run signoff/gfe.toml` | the full sign-off (about 25 minutes on eight cores) |

Documents: `doc/specification.rst` (the plan, sizes and margins, RTL freeze),
`doc/interface.rst` (ports, registers, protocols, resets),
`doc/design_review.rst` (review findings and what covers them). Runs and their
records are in `runs/`, with the table of runs in `runs/table.csv`.

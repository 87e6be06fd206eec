# Dupnitsa-GFE

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
takes the ODUflex payload as 256-bit words on `clk_otn`, finds the GFP-F
frames (ITU-T G.7041), checks the Ethernet frames and stores the good ones in a
32 KB buffer of sixteen SRAMs, and hands them to the FlexE shim as four 64b/66b
blocks a `clk_core` cycle. It is one flat ASAP7 block, `gfe`, with 23 SRAM
macros, built for 1.125 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/gfe_final.png)

**Status: released as 1.0** (commit bde323c, runs r17 and r18, below).
`make signoff` from a fresh clone of commit fcf43ee rebuilt the layout, the
hand-off views and every check, and ended in SIGNOFF PASS with every own
check passing (run r14). The figures below come from r14 unless a row names
another run. The layout is that of r11, so r11 to r18 read the same
figures. The RTL is frozen at e53a761, and the outline with it.

## Release 1.0

Release 1.0 is commit bde323c, tagged `v1.0`. In a fresh clone of it,
`make signoff` passed every step (run r17), and `signoff run
signoff/gfe.toml --release` ended in SIGNOFF PASS with nothing open (run
r18). Both are recorded in `runs/r17_release.rst`. A first candidate,
3e50890, passed the same two runs (r15 and r16) and was replaced so that the
clock-tree and view checks run in the production timer.

The hand-off is built by `make handoff` into `build/handoff`: the merged GDS,
the LEF abstract, a Liberty model and plain SDC for each mode (`func`,
`shift`) at SS and FF, the final netlist, its SPEF, the clock offset list
(empty) and the hold-buffer share (7.99%). The LEF and the Liberty models are
also kept in `views/`. `doc/integration.rst` gives the notes for the top
level. The open items below stand for the release, each with its figure and
reason.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| setup at SS, sign-off, both modes | met | +48.8 ps (func), +713.6 ps (shift) | r14 |
| hold at SS and FF, sign-off, both modes | met | +7.4 ps func FF, +4.8 ps shift FF, +25.5 ps func SS | r14 |
| setup at SS, placed, ideal clocks | WNS at least -44 ps | +19.1 ps | r11 |
| insertion delay clk_core, every sink | at most 350 ps | 291.3 to 331.7 ps at SS (clock gates 206.6 to 297.2) | r14 |
| insertion delay clk_otn, every sink | at most 350 ps | 303.2 to 328.5 ps at SS | r14 |
| port registers | 270 to 350 ps at SS | 302.2 to 323.4 (core), 303.2 to 320.7 (otn) | r14 |
| skew among sinks without offset | at most 80 ps | 40.3 ps (core), 25.3 ps (otn) at SS | r14 |
| scheduled offsets | within 100 ps of nominal | none needed | r14 |
| hold buffers | under 10% of cell area | 7.99% | r14 |
| SLVT cells | at most 35% | 0% | r14 |
| static IR drop, stated macro powers added | at most 3% per rail | VDD 2.48%, VSS 0.97% | r14 |
| throughput, workload run | at least 22.2 bytes a cycle | 28.64 | r14 (bench, test=workload) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | r14 |
| coverage | 90% of lines and branches | 99.6% lines, 97.3% branches | r14 |
| router violations, DRC, LVS | none | none | r14 |
| instances | about 50,000 planned | 68,088 after synthesis, 77,406 placed | r11 |
| `SKID_DEPTH` | 4 to 7, at or above its floor | 6 (floor 6) | r06 |
| utilization | 52% | 52.1% placed | r11 |
| outline | 2:1, die at most 46,400 um2 | core 297.92 x 149.04 um, die 302.24 x 153.36 um (46,351 um2) | r14 |

The planned size could not be reached with any legal skid depth, and the
specification corrects it with the measured figure. The clock-tree,
cell-share, scan and view figures come from the project's own checks in
`make signoff` (the clock trees on the netlist and parasitics that sign-off
extracted), and the rest are sign-off's.

## Closed and open

Closed: the RTL of all six units at full size, frozen at e53a761; the
reference model and the twelve-run bench, passing in Verilator and in the
simulator; constraints for `func` and `shift`; the flow from synthesis to
GDS, which rebuilds the signed-off layout exactly from a clean checkout; the
full sign-off (SIGNOFF PASS in r12, r13 and r14); the hand-off views, whose
timing models agree with the flat netlist within 1.6 ps at every port group;
the floorplan and scan check, the four-state reset check, the scan shift
through all ten chains, and the clock-tree, cell-share and view checks, each
seen to fail on its bad inputs.

Open and left out:

- Four control mutants of sign-off's draw survive (91, 93, 100 and 103), and
  two control mutants of a second draw (94 and 99). We found no legal input
  that reaches them. The records of runs r11 and r13 give the reason for
  each. They are reasons, not proofs.
- The smallest margins are hold at FF on port paths: 4.8 ps in shift
  (`scan_in[0]`) and 7.4 ps in func (`shim_request[0]`). Both hold only
  while the neighbour keeps its minimum delay (interface note, Port timing).
- Sign-off's DRC deck ran on a sample of 100 of the 496 windows (a second
  sample of 100 passed too, r13). Its RTL comparison rests on random cycles
  for 391 of 43,166 points, equivalence is compared with `scan_en` at 0, and
  the SRAM timing views are typical only, with a 10% derate.
- ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
  same and differ only in the cells' Liberty.
- Clock gates are held to the 350 ps insertion limit but left out of the
  80 ps skew, since each arrives ahead of its own flops.
- No flat timing of several blocks at a top level has been made.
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
| `make signoff` | from a clean checkout: synthesis, every layout stage, the hand-off views and their check, `signoff run signoff/gfe.toml`, and the own checks of clock trees, cell share, scan and reset, with one verdict line a step (about 35 minutes on eight cores) |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SDC for each mode at SS and FF, netlist, SPEF, offset list, cell share); `make views` copies the LEF and Liberty into `views/` |
| `make place`, `make gds` | the flow to the placed design, or to the merged GDS |
| `make check_clock_tree check_cell_share` | the clock-tree and cell-share checks on the final netlist |
| `make scan-check SCAN_DEF=build/gfe/6_final.def` | the scan shift through every chain of the final netlist |

Documents: `doc/specification.rst` (the plan, sizes and margins, RTL freeze),
`doc/interface.rst` (ports, registers, protocols, resets, port timing),
`doc/integration.rst` (notes for the top level), `doc/design_review.rst`
(review findings and what covers them). Runs and their records are in
`runs/`, with the table of runs in `runs/table.csv`.

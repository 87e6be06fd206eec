# Dupnitsa-GFE

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
takes the ODUflex payload as 256-bit words on `clk_otn`, finds the GFP-F
frames (ITU-T G.7041), checks the Ethernet frames and stores the good ones in a
32 KB buffer of sixteen SRAMs, and hands them to the FlexE shim as four 64b/66b
blocks a `clk_core` cycle. It is one flat ASAP7 block, `gfe`, with 23 SRAM
macros, built for 1.125 GHz at SS, 0.63 V, 100 C.

![routed layout](runs/gfe_final.png)

**Status: released as 1.2** (commit ded64fa, tagged `v1.2`, runs r29 to
r31). Release 1.2 adds one function, a latched loss of SYNC in `STATUS` bit 2,
as an ECO on the routed database of release 1.1: thirteen cells added, no cell
moved or removed, 38 nets rerouted. Both sign-off configurations pass: `gfe`
signs off release 1.1 as before, and `gfe_eco1` signs off the ECO. The
figures below come from run r28 (work tree at commit 85623be, `signoff run
signoff/gfe_eco1.toml --record`: SIGNOFF PASS, 30 passed), whose layout the
release run r29 rebuilt byte for byte from a fresh clone of ded64fa, unless a
row names another run. Later commits change documents and the picture, and
c7f8eb4 folds repeated make recipes and one search of the ECO stage together;
the ECO stage then rebuilt the same DEF, and CI passed at c7f8eb4.
The RTL of `rtl/` is frozen at e53a761, and the outline with it; the ECO's
changes to RTL, model, bench and cases are patches in `eco/eco1/`.

## Release 1.2

Release 1.2 is commit ded64fa, tagged `v1.2`. In a fresh clone of it, `make
signoff` rebuilt release 1.1 and the ECO and passed every step of both (run
r29), and `signoff run --release` ended in SIGNOFF PASS with nothing open for
`gfe` (run r30) and for `gfe_eco1` (run r31); the three are recorded in
`runs/r29_release.rst`. It is made on the 1.1 final database, which `make`
rebuilds with the unchanged flow; the specification (Latched loss of SYNC,
and ECO) and the interface note (Register port) give the function and the
rules.

- **Function.** `STATUS.sync_lost` (bit 2) is set at the edge at which
  `SYNC_LOSS` counts a loss and cleared by a write of 1; a loss at the edge of
  the clear wins. Five assertions in the register unit hold the exact edges.
- **Patches.** `eco/eco1/` holds the patches of the RTL, the reference model,
  the bench and its cases; `make eco1_src` applies them to a copy under
  `build/gfe_eco1/src`, and the patched RTL is synthesized again. The checks
  of the bit went into five of the twelve existing bench runs.
- **ECO stage.** `eco/eco1/eco.tcl` adds one scan flop and twelve gates by
  name, each in a run of fill near the pins it joins, hangs the flop on the
  nearest clk_core leaf of the register unit and puts it in that leaf's chain
  (chain 3: 1,665 flops, now inverting end to end), and routes only the new and
  touched nets. No repair was needed (run r27).
- **Sign-off.** `signoff/gfe_eco1.toml` has a `[frozen]` table against the
  1.1 final DEF (ports, pins, pin order, outline, placement and clock tree
  kept, the new flop as the one new sink) and the ECO's goals. Sign-off's
  frozen check counts no fill, so fill is not listed; the stage's log counts
  53 fill cells removed and 5 added.
- **Cost.** Setup at SS 38.7 to 38.1 ps on the same `shim_request` input path;
  hold, power, IR and the clock trees as in 1.1. The LEF is unchanged; the
  models differ from 1.1's in the last digit of some figures.

The records are `runs/r27_eco1.rst` (the ECO stage and its layout checks),
`runs/r28_eco1_signoff.rst` and `runs/r29_release.rst`.

## Release 1.1

Release 1.1 is commit 492d08c, tagged `v1.1`; `signoff/gfe.toml` still signs
it off from the current checkout. In a fresh clone of it, `make
signoff` passed every step (run r24), and `signoff run signoff/gfe.toml
--release` ended in SIGNOFF PASS with nothing open (run r25); both are recorded
in `runs/r24_release.rst`. It changes the layout only; the RTL, the bench and
its cases, the outline and the placement are those of 1.0.

- **Clock offsets.** Every macro clock pin has a scheduled early offset
  (`flow/clock_offsets.csv`): the sixteen buffer macros and the descriptor
  macro, the register files' read clocks on `clk_core` and their write clocks
  on `clk_otn`. Each is sized as a move from its pin's 1.0 arrival, between
  the least move that input hold needs at FF and the most that setup allows at
  SS (specification, Clock offsets). The offset stage places, legalizes and
  trims each sink; every offset agrees with the extracted tree within 10 ps.
- **Scan restitch.** The chains are stitched again after the tree so that
  each hop stays on one clock leaf (637 of 13,654 hops cross leaves, 7,689 in
  1.0), with the same lengths and ports; each `scan_in` enters through a
  buffer at its pin.
- **Gain.** Hold buffers 12,070 (989.8 um2, 7.99%) to 1,607 (141.6 um2,
  1.23%); standard-cell area 12,394 to 11,539 um2; power 169.99 to 169.12 mW;
  wire length 739,485 to 719,958 um (runs r19 to r23).
- **Cost.** Setup at SS 48.8 to 38.7 ps (a `shim_request` input path, whose
  budget counts from the mean clock arrival that the hung macros move), and
  the worst hold 4.8 to 3.8 ps (`scan_in[9]` in shift at FF).

The records of the job are `runs/r19_hold_classes.rst` (1.0 counted by
class), `r20_levers.rst` (each lever judged after repair), `r21_routed.rst`,
`r22_candidate.rst`, `r23_signoff.rst` and `r24_release.rst`.

## Release 1.0

Release 1.0 is commit bde323c, tagged `v1.0`, from which 1.0 rebuilds. In a
fresh clone of it, `make signoff` passed every step (run r17), and `signoff run
signoff/gfe.toml --release` ended in SIGNOFF PASS with nothing open (run
r18). Both are recorded in `runs/r17_release.rst`. A first candidate,
3e50890, passed the same two runs (r15 and r16) and was replaced so that the
clock-tree and view checks run in the production timer.

In 1.0 the clock offset list was empty and hold buffers took 7.99% of the
standard-cell area (12,070 buffers, 989.8 um2).

## Hand-off

The hand-off of release 1.2 is built from the ECO database by `make
signoff_eco1_views` into `build/gfe_eco1/handoff`: the merged GDS, the LEF
abstract, a Liberty model and plain SDC for each mode (`func`, `shift`) at SS
and FF, the final netlist, its SPEF, the clock offset list and the hold-buffer
share. `make handoff` builds that of release 1.1 into `build/handoff`. The
LEF (the same for both) and the 1.1 models are kept in `views/`, the 1.2
models in `views/gfe_eco1/`. `doc/integration.rst` gives the notes for the top
level.

## Targets and results

| target | required | measured (1.2) | run |
|---|---|---|---|
| SIGNOFF PASS | `gfe` and `gfe_eco1` | `gfe_eco1` 30 passed (r28, r31 with `--release`); `gfe` 29 passed (r30 with `--release`) | r28, r30, r31 |
| setup at SS, sign-off, both modes | met | +38.1 ps (func), +741.7 ps (shift) | r28 |
| hold at SS and FF, sign-off, both modes | met | +8.1 ps func FF, +3.8 ps shift FF, +29.4 ps func SS | r28 |
| ECO: start cells moved, removed | 0 | 0 moved, 0 removed, 0 resized | r28 |
| ECO: cells added, fill apart | at most 60 | 13 (53 fill cells removed, 5 added) | r28, r27 |
| ECO: nets rerouted | at most 300 | 38 (13 new, 24 touched, 1 neighbour) | r28, r27 |
| LEF | unchanged | equal to 1.1's | r28 |
| setup at SS, placed, ideal clocks | WNS at least -44 ps | +19.1 ps | r11 |
| insertion delay clk_core, every sink | at most 350 ps | 221.9 to 334.2 ps at SS (macros 236.6 to 298.3, clock gates 221.9 to 306.3) | r28 |
| insertion delay clk_otn, every sink | at most 350 ps | 244.7 to 317.8 ps at SS | r28 |
| port registers | 270 to 350 ps at SS | 312.3 to 333.4 (core), 313.5 to 317.8 (otn) | r28 |
| skew among sinks without offset | at most 80 ps | 30.0 ps (core), 4.4 ps (otn) at SS | r28 |
| scheduled offsets | within 100 ps of nominal, below 350 ps, within 15 ps of the tree | 29 sinks, -20 to -80 ps; within 10.0 ps of the extracted tree | r28 |
| hold buffers | at most 4% of cell area | 1.23% (1,607 buffers, 141.6 um2) | r27 |
| power at the workload | reported | 169.12 mW (1.1: 169.12, 1.0: 169.99) | r28 |
| standard-cell area | reported | 11,540 um2 (1.1: 11,539; 1.0: 12,394) | r28 |
| SLVT cells | at most 35% | 0% | r27 |
| static IR drop, stated macro powers added | at most 3% per rail | VDD 2.47%, VSS 1.11% | r28 |
| throughput, workload run | at least 22.2 bytes a cycle | 28.64 | r28 (bench, test=workload) |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | r28 |
| coverage | 90% of lines and branches | 99.6% lines, 97.3% branches | r28 |
| router violations, DRC, LVS | none | none | r28 |
| instances | about 50,000 planned | 68,088 after synthesis, 77,406 placed (1.1 flow) | r11 |
| `SKID_DEPTH` | 4 to 7, at or above its floor | 6 (floor 6) | r06 |
| utilization | 52% | 52.1% placed | r11 |
| outline | 2:1, die at most 46,400 um2 | core 297.92 x 149.04 um, die 302.24 x 153.36 um (46,351 um2) | r28 |

The planned size could not be reached with any legal skid depth, and the
specification corrects it with the measured figure. The clock-tree,
cell-share, scan and view figures come from the project's own checks (the
clock trees on the netlist and parasitics that sign-off extracted), and the
rest are sign-off's. The figures of release 1.1 stand in `runs/r24_release.rst`.

## Closed and open

Closed: the RTL of all six units at full size, frozen at e53a761; the
reference model and the twelve-run bench, passing in Verilator and in the
simulator; constraints for `func` and `shift`; the flow from synthesis to
GDS, which rebuilds the signed-off layout exactly from a clean checkout; the
full sign-off (SIGNOFF PASS in r12 to r14 and r17 to r18 for 1.0, and in r23
for 1.1); the hold-buffer recovery of release 1.1 (4% target met at 1.23%,
power below 1.0's); the hand-off views, whose timing models agree with the
flat netlist within 0.93 ps at every port group; the floorplan and scan check,
the four-state reset check, the scan shift through all ten chains, and the
clock-tree, cell-share and view checks, each seen to fail on its bad inputs;
the ECO of release 1.2 with its patches, stage, own configuration and goals
(SIGNOFF PASS in r28, r29 and r31), the scan shift of the ECO netlist against the ECO's
chain log (the 1.1 log fails it, r27) and the reset check on the patched RTL.

Open and left out:

- Two of the planted faults of the ECO's function, the set taken a cycle
  early and a clear that beats a simultaneous loss, differ from the design only
  at one edge inside the window that may read either way at the ports. Only the
  register unit's assertions catch them in the bench, and sign-off's mutants
  run without assertions. No drawn mutant fell in the new logic; 44 mutants of
  it written by hand were all caught.
- The ECO's 0.6 ps setup loss on the `shim_request` path comes from a later
  mean clock arrival in the constraints; which sinks moved it was not traced.
- CI runs the ECO's quick sign-off groups but no `--early` run of the ECO
  level, which would need the whole 1.1 layout first.
- Four control mutants of sign-off's draw survive (91, 93, 100 and 103), and
  two control mutants of a second draw (94 and 99). We found no legal input
  that reaches them. The records of runs r11 and r13 give the reason for
  each. They are reasons, not proofs.
- The smallest margins are hold at FF on port paths: 3.8 ps in shift
  (`scan_in[9]`, 4.8 ps in 1.0) and 8.1 ps in func (`shim_request[0]`).
  Both hold only while the neighbour keeps its minimum delay (interface note,
  Port timing). Setup at SS fell from 48.8 to 38.7 ps in 1.1 on a
  `shim_request` input path, because the macros hung early on the upper
  clk_core tree move the mean clock arrival, against which the input budget
  counts, later than the encoder's registers, and to 38.1 ps in 1.2.
- The hold buffers left are mostly port paths (922 of 1,607), 794 of them
  behind the `odu_data` inputs in shift mode, whose budget has a 0 ps
  minimum delay (run r20). An offset on those port registers, the next
  lever, was not tried.
- Four macro clock pins land short of their own least move for hold (buffer
  macros 1.3, 3.2 and 3.3, and register file 1's write clock); three buffer
  macros of group 3 take -70, -60 and -45 ps because no tap within reach
  arrives early enough for -80. The repair covers them with 86 buffers.
- Sign-off's DRC deck ran on a sample of 100 of the 496 windows (a second
  sample of 100 passed too, r13). Its RTL comparison rests on random cycles
  for 383 of 43,166 points in 1.1 (r23) and 378 of 43,169 in 1.2 (r28), equivalence is compared with `scan_en` at 0, and
  the SRAM timing views are typical only, with a 10% derate.
- ASAP7 has one set of extraction rules, so the SS and FF parasitics are the
  same and differ only in the cells' Liberty.
- Clock gates are held to the 350 ps insertion limit but left out of the
  80 ps skew, since each arrives ahead of its own flops.
- The offset windows rest on slacks at the placement estimate before repair
  (hold) and on the routed 1.0 block (setup); the FF share of each move was
  measured, but the windows were not computed on sign-off's extraction.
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
| `make ci` | the test command: generated cases, model tests, the bench in both simulators, sign-off's lock, design, bench, coverage and mutant groups, the flow to the placed design with its checks and bad cases, equivalence, the early sign-off run, the reset and scan checks and the back-end checks' bad inputs, and the ECO's patched cases, model tests and bench with sign-off's lock, design and bench groups of `gfe_eco1` |
| `make signoff` | from a clean checkout: synthesis, every layout stage, the hand-off views and their check, `signoff run signoff/gfe.toml`, and the own checks of clock trees, cell share, scan and reset; then the same for the ECO (`signoff/gfe_eco1.toml`), with one verdict line a step |
| `make eco1_src`, `make eco1_synth`, `make eco1`, `make eco1_gds` | the patched sources under `build/gfe_eco1/src`, their synthesis, the ECO stage on the 1.1 final database, and its GDS |
| `make eco1_bench`, `make eco1_ci` | the patched bench in both simulators; with the ECO's cases and model tests and its level's quick sign-off groups |
| `make signoff_eco1_views`, `make eco1_views` | the hand-off of release 1.2 from the ECO database, and its models copied into `views/gfe_eco1/` |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SDC for each mode at SS and FF, netlist, SPEF, offset list, cell share); `make views` copies the LEF and Liberty into `views/` |
| `make place`, `make gds` | the flow to the placed design, or to the merged GDS |
| `make check_clock_tree check_cell_share` | the clock-tree and cell-share checks on the final netlist |
| `make hold_classes`, `make macro_windows` | the failing hold endpoints and hold buffers by path class, and the slack around each macro clock pin, for sizing offsets |
| `make scan-check SCAN_DEF=build/gfe/6_final.def` | the scan shift through every chain of the final netlist |

Documents: `doc/specification.rst` (the plan, sizes and margins, RTL freeze,
the ECO),
`doc/interface.rst` (ports, registers, protocols, resets, port timing),
`doc/integration.rst` (notes for the top level), `doc/design_review.rst`
(review findings and what covers them). Runs and their records are in
`runs/`, with the table of runs in `runs/table.csv`.

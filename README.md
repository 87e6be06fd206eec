# Dupnitsa-GFE

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
takes the ODUflex payload as 256-bit words on `clk_otn`, finds the GFP-F
frames (ITU-T G.7041), checks the Ethernet frames and stores the good ones in a
32 KB buffer of sixteen SRAMs, and hands them to the FlexE shim as four 64b/66b
blocks a `clk_core` cycle. It is one flat ASAP7 block, `gfe`, with 23 SRAM
macros, built for 1.125 GHz at SS, 0.63 V, 100 C.

![routed layout of release 1.8, the square derivative, with its spare clusters marked](runs/gfe_sq_final.png)

The routed layout of release 1.8, the delivered level `gfe_sq` (`make
sq_picture`, the layout of runs r55 and r56): the FIFO column in the west
strip, the two rows of eight buffer macros ending at the east edge, the
descriptor macro in the band, and the 102 spare clusters marked. That of
release 1.5 with its used spares is `runs/gfe_1g25_eco2_final.png`, that of
the grade's second base `runs/gfe_1g25_final.png`, and that of releases 1.1
and 1.2 `runs/gfe_final.png`.

**Status: release 1.8 is released and meets every target.** Release 1.8 is
commit 22f9b8b: the delivered level `gfe_sq` laid out again with the path
from the FIFO read to the frame-buffer write held to its 16-cycle bound for
every word, which release 1.7 exceeded after gaps in `odu_valid` (Release
1.8 below). One whole `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone of that commit passed all nine steps in 45 minutes (run r57): SIGNOFF
PASS (30 passed) on DEF 0866212a, and every own check, the clock tree among
them (latest sink 329.5 ps on sign-off's extraction). The figures in the
table below come from runs r55 and r56 in the work tree, and the release
run's equal them. The later commits change documents, run records, a
comment of the sign-off configuration and a probe of the bench that no
target runs (run r58), and add a phase to the delivered level's bench and a
sign-off fault that it catches (run r59); the RTL and the layout are those of
22f9b8b. One whole `make signoff` in the work tree at 94b4c4b gave SIGNOFF
PASS (31 passed, its figures within the record) and passed every own step,
17 of 17 faults caught (run r59).
`make signoff` and CI now build and judge the delivered level alone; the
flows, ECO stages and sign-off steps of the earlier levels stay in the tree
outside them, and all five earlier layouts rebuild byte for byte at commit
7a9a4d9 (DEFs 85f9bb0d, 08231ca3, 33a55248, a5782994 and, for 1.6,
34cd5f87). CI passed at 22f9b8b (708 s, fresh clone, empty HOME) and at
ea6efad (665 s). The repository holds no release tags; each release is named
by its commit.

## Release 1.8

Release 1.8 is commit 22f9b8b, released by run r57 (one whole `make signoff
SIGNOFF_FLAGS=--release` in one fresh clone, 45 min). It is `gfe_sq` with
every word written into the frame buffer at most 16 `clk_core` cycles after
its FIFO read, as the requirements bound it,
while a 200GE client with gaps in `odu_valid` is still stored without loss
and drops keep the order of the classification table. In 1.7 a frame end
pushed two words into a five-word output queue that passed one word a
cycle, so after a gap a word could wait up to four cycles there and its path
reached 19 cycles. It adds no function. The RTL patch is
`derivatives/gfe_sq/rtl.patch` as for 1.7 (runs r55 and r56).

- **RTL.** Both words of a frame end leave extraction together (`ex_tail`),
  and the frame buffer loads them into two word groups in one cycle; its even
  slots already wrote all four groups. The FCS of a frame that ends with a
  tail is checked over the seed and both words in one tree. No word waits
  behind another, so the queue's squeeze, its separate FCS check of squeezed
  frames and the overrun event go; a frame that meets a full buffer is
  dropped there, in `DROP_FCS` when its FCS is bad and in `DROP_FULL` only
  when it is good.
- **Check.** Every word carries the cycle of the FIFO read of its first
  unwritten byte to the macros, in registers that only assertions read and
  that synthesis removes, and the assertion `read_to_write_bounded` fails a
  run when a word is written after cycle 16. In all 24 bench runs no word
  takes more than 16 cycles (41,611 words take 16: those whose first bytes
  wait for the next input word, and holds); on the 1.7 sources every run
  fails, the first word at cycle 17 (sign-off fault `sq_fault_path_queue`).
- **Bench.** The gaps run adds a phase of 315 frames of 65, 66, 97 and 200
  bytes at the 200GE rate through an ODUflex whose `odu_valid` is low in
  single cycles and in bursts of up to 15 (81% high); none is lost. The
  paced phase and the full-rate runs are as in 1.7.
- **Faults.** Sixteen sign-off faults, all caught: the 1.7 queue restored,
  a buffer that takes at most three words in two cycles (in place of the
  two-entry queue of 1.7's fault), and a bad frame meeting a full buffer
  counted full.
- **Layout.** Synthesis gives 72,875 cells with 13,854 registers. Detailed
  improvement is held to 9 rows, because the spare reach is the sum of the x
  and y distances while its bound applies to each axis; at 15 rows a cell of
  the new FCS tree ended 16.3 um from its SLVT cluster (limit 15). Setup on
  the global routes was -24.4 ps on the delineation loop, within the level's
  25 ps guard, and the routed layout signs off at +24.1 ps with every sink
  of `clk_core` by 329.5 ps (runs r55 and r56).
- **Mutants.** Control survivor 109 holds the aligner's hold flag at 1, so
  no hold is pushed. It changes nothing at the ports, and sign-off's mutant
  runs leave assertions out; the path check's first form read that flag and
  passed the planted mutant, and now follows the pushes and fails it.

## Release 1.7

Release 1.7 is commit 73d00cd, released by run r54 (one whole `make signoff
SIGNOFF_FLAGS=--release` in one fresh clone, 50 min). It misses the
16-cycle bound of the FIFO-to-buffer path (up to 19 cycles after a gap in
`odu_valid`), which release 1.8 meets. It is `gfe_sq` with the
defects below mended, laid out anew from synthesis in the outline of 1.6, so
that its abstract keeps the slot's size. It adds no function. The RTL patch is
`derivatives/gfe_sq/rtl.patch`, applied after the patches of 1.2 and 1.5; the
model, cases and bench patches beside it carry the tests (run r48).

| defect | seen at the ports in 1.0 to 1.6 | 1.7 |
|---|---|---|
| oversize frame of 1,024 words | the buffer stays full until `rst_core_n` | the drop gives every word back |
| 200GE client with `odu_valid` gaps | about half of short frames lost as `DROP_FULL` | none lost (paced phase, 762 frames) |
| bad FCS meeting a full queue | counted in `DROP_FULL` | counted in `DROP_FCS`, in the table's order |
| short reset pulses | a pulse between two edges is lost; a one-edge `rst_reg_n` lets an old acknowledge answer the next access | any pulse resets; each access answered once |
| one-cycle `rst_core_n` | a frame from before the reset can reopen | alignment opens a frame only with its word's valid |
| G.7041 CSF frame (PLI 4) | `DROP_UNKNOWN` | `CMF_FRAMES`, with its UPI in `STATUS` |
| runs of short dropped frames | counts lost, two assertions fire | every frame counted once |
| frame cut by `rst_otn_n` before its payload | counted nowhere | `DROP_ABORT` |

- **Tests.** Each defect has a phase in an existing bench run (still twelve
  runs), and each phase fails on the 1.6 sources in both simulators (run
  r48). Eight sign-off faults plant a defect again each, and the bench
  catches all eight. The one-cycle `rst_core_n` defect has no fault of its
  own: behind the mended synchronizer the internal reset spans two edges,
  and the planted flag alone failed no run. The types run also sends two
  CSF frames whose type header ends on byte 0 or 2 of a word that holds no
  other payload, which catches sign-off's control mutant 91 (run r53), and
  a planted assertion shows that a failed assertion fails a run in both
  simulators (`make sq_bench_bad`, run r51).
- **Layout.** The mended RTL has 8% more cells (the five-word output queue of
  extraction most of them), so the core is fixed at the 1.6 size and filled
  to 54% after global placement (specification, Square derivative, Outline).
  Detailed improvement keeps its moves within 15 rows there, so the tight
  cells stay within reach of their SLVT clusters, and detailed routing
  starts from 25 ps of setup miss on the global routes, because the
  delineation loop read 20.4 ps late through the west strip's congestion;
  the ECO stage keeps 10% of each slew limit in hand, because sign-off's
  extraction read two pins over the limit that the router's read within it
  (runs r49 and r50).
- **Clock window.** The read clocks of register files 0 to 3 hung on
  register leaves, and their 25 fF pins made those leaves the latest of the
  tree (350.3 to 353.5 ps against 350). The derivative's ECO stage now
  drives each macro clock pin that shares a leaf with flops from the leaf's
  input net through a BUFx16f of its own; the latest sink is 347.9 ps
  (specification, Clock offsets of the derivative; runs r51 and r52).
- **Flow.** The reset synchronizers use the kit's flop with an asynchronous
  clear, which the level's dont-use list lets through and the scan swap
  keeps off the chains. The reset pins' bounds now name the port alone.
- **Earlier levels.** `eco/`, `grades/` and the Makefile's steps of the
  earlier levels stay in the tree, outside `make signoff` and CI; the
  derivative's own folder now builds 1.7. Their layouts, and that of 1.6,
  rebuild byte for byte at 7a9a4d9, and their sign-offs are named in their
  release sections.

## Release 1.6

Release 1.6 is the square derivative `gfe_sq`, for a top-level slot of about
1:1, signed off in the work tree at 833fd23 (run r47) and not released by a
release run; release 1.7 takes its place and its outline. It carries the
defects that 1.7 mends. The specification
(Square derivative (release 1.6)) derives its outline, floorplan, pin map,
read budget, drop estimate, offsets and spares, and the integration notes
give its pin map, abstract and views.

- **Function.** That of release 1.5, from the patched copy `make sq_src`
  writes under `build/gfe_sq/src`, synthesized at 888.9 ps with the
  unchanged script; the constraints of 1.1. The derivative's bench is that of
  1.5 with a hold sweep in its requests run (`derivatives/gfe_sq/bench.patch`),
  which sets and clears the hold sixteen times under back-to-back short
  frames, because at 888.9 ps the 1.5 bench no longer caught the hold acting
  a cycle late (run r46). The faults of
  1.2 and 1.5 are sign-off faults of the level, each caught.
- **Outline and floorplan.** A core of 211.30 x 209.52 um at 52.2%
  utilization after global placement (spares not counted), the buffer rows
  along the north and south edges ending at the east edge, the FIFO column in
  the west strip, the shim pins within the band (`derivatives/gfe_sq/`,
  one overlay file for each stage that it changes).
- **Grid.** The grade's second-base grid with a second pair of M5 and M6
  straps over the strip that the floorplan's estimate read highest; the
  estimate now builds a trial clock tree and holds each rail to its own
  limit (VDD 0.94%, VSS 0.85%, run r45). Sign-off: VDD 2.03%, VSS 0.86%.
- **Clocks.** Its own offset list, sized from each macro pin's window
  behind the tree (23 sinks). The two north-east buffer macros keep their
  register leaf, since no tap within reach is early enough, and hold repair
  covers their inputs.
- **Spares.** 88 clusters with the 1.4 mix, 33 with SLVT gates for the four
  classes that the routed trial showed tighter than an LVT spare's cost,
  2.69% of cell area.
- **Hold.** The ECO stage repairs routed hold under 10 ps: every port path
  holds at least 9.8 ps at FF (run r46).

The records are `runs/r45_sq_trial.rst` (the trial: floorplan, estimate,
offsets, routed trial, spare classes), `r46_sq_signoff.rst` (the first
sign-off, with the port hold by group) and `r47_sq_record.rst`.

## Release 1.5

Release 1.5 is commit 6367889, released by run r44 (one whole `make
signoff SIGNOFF_FLAGS=--release` in one fresh clone, 153 min, four levels).
It is the change that the spares of 1.4 are for: the transmit hold
in `TX_CONTROL` (address 0x003, bit 7), made with spare cells and wires
alone on the grade's 1.4 final database. No cell is added, removed, moved or
resized, the fill is unchanged, and only M1 to M7 and their vias change. The
specification (Transmit hold) and the interface note (Register port, Where
requests meet, Resets) give the function and its rules.

- **Function.** While `hold` is 1 no frame starts; a frame in flight runs to
  its terminate block, frames go on being stored (a full store drops and
  counts in `DROP_FULL`), and on release they leave in arrival order. The
  bit takes effect in the cycle after the edge of the write's `clk_core`
  part, and four assertions hold that cycle.
- **Patches.** `eco/eco2/` holds the RTL, model, bench and cases patches on
  top of those of 1.2; `make eco2_src` applies both. The new checks went into
  existing bench runs (a hold with a frame in flight, a hold that fills the
  store, the release, a read-back, each reset), and five faults of the hold
  are sign-off faults, each caught by the patched bench.
- **ECO stage.** `eco/eco2/eco.tcl` (`make eco2`) finds the nets by their
  truth tables (the gating net `upcoming_valid`, and two base nets that
  already decode address bits 4 to 11 and 0 to 3), takes the nearest unused
  spare of each kind, crosses the die through spare buffers at most 60 um
  apart, puts the spare flop beside the encoder on a `clk_core` leaf and in
  that leaf's chain, logs each used spare, and routes only the 47 nets it
  touched (run r41).
- **Cost.** 23 spares in eleven clusters. The two gates put into existing
  paths cost 20.2 and 37.8 ps on the router's extraction, against 23.6 and
  34.6 ps in the specification's table. The block's setup at SS went from
  +18.8 to +20.3 ps at sign-off; hold, drop and power are as in 1.4.
- **Sign-off.** `signoff/gfe_1g25_eco2.toml` with the locked limits of the
  level, a frozen table against the 1.4 final DEF (base layers, ports, pins,
  pin order, outline, the power-only layers V7, M8, V8 and M9, and the clock
  tree but for the new flop) and the goals of no cell changed and at most
  300 nets rerouted. Equivalence proves the ECO netlist against a
  resynthesis of the patched RTL that builds its operators as the grade's
  synthesis did; a plain resynthesis left two registers undecided.
- **Checks.** The spare check's ECO form, and ECO forms of the scan check and
  the floorplan check, read the ECO's log; each fails on a used spare that
  the log leaves out. The spare check now maps a tight cell that repair
  removed to the cells that carry its function and fails where it cannot,
  the floorplan check knows the spares and runs on the grade's and the
  ECO's final layouts, and every script reads the spare prefix from the
  layout settings (runs r42 and r43).

The records are `runs/r41_eco2.rst` (the ECO stage on the router's
extraction), `r42_spare_checks.rst`, `r43_eco2_signoff.rst` and
`r44_release.rst` (the release run, with each sign-off's duration and peak
memory).

## Release 1.4

Release 1.4 is commit 4c6e7ab, released by run r40 (one whole `make signoff
SIGNOFF_FLAGS=--release` in one fresh clone, 104 min, three levels). It is a
second base of the 1.25 GHz grade `gfe_1g25`, laid out again with spare cells, so that most later fixes of its function cost only
metal masks. The function, RTL, bench, constraints, outline, pins, abstract
and locked limits are those of 1.3. The specification (Second base of the
grade, with spare cells) gives the spares, their cost by path class, the
clock root and the port hold.

- **Spares.** 70 clusters of 27 LVT cells (inverters, buffers, NAND2, NOR2,
  AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, two scan flops, one
  tie-high and one tie-low), 20 of them with 10 SLVT gates of twice the
  drive: 2,090 cells, 248.4 um2, 2.08% of cell area. 53 stand on a staggered
  lattice (two rows in the central band), and 17 more serve the three tight
  classes of the 1.3 trial. Every cell is within 26.1 um of a complete
  cluster and every tight cell within 11.4 um of one with SLVT gates.
  Inputs are tied, outputs open, gates held, flops kept out of the chains by
  name (runs r37 and r39).
- **VSS drop.** The root delay chain stands one strap pitch a stage along
  the south edge, and each sink buffer of the root one pitch toward its
  sink: VSS 1.17% to 0.92%, VDD 2.17% to 2.17% (runs r38 and r39).
- **Port hold.** The grade's ECO stage repairs hold under 10 ps on the routed
  design: every port path at FF is now at least 10.2 ps (16.8 ps on `scan_in`, 1.3 ps in 1.3) (run r39).
- **Flow.** The grade's overlay is one file for each stage that it changes
  (`grades/gfe_1g25/`), so an edit reruns from that stage; the 1.1 and 1.2
  layouts rebuild byte for byte.
- **Checks.** `make g25_check_spares` (a step of `make signoff`) judges the
  spares on the final DEF and has an ECO form for the metal-only ECO to
  come; the scan check reports the spare flops on their own line and fails
  on one in a chain.

The records are `runs/r37_spares.rst`, `r38_vss_drop.rst`,
`r39_grade_signoff.rst` (the release layout's sign-off and the port hold by
group) and `r40_release.rst` (the release run).

## Release 1.3

Release 1.3 is commit f2e31b5, from which run r36 rebuilt the 1.3 layout
(the first base of the grade, without spares) byte for byte: the speed grade `gfe_1g25`
(`signoff/gfe_1g25.toml`, with the
locked limits `signoff/gfe_1g25.limits.toml`), built by `grades/gfe_1g25.mk`
in `build/gfe_1g25`. The specification (Speed grade 1.25 GHz) gives the
grade, its budgets, levers and offset windows.

- **Sources.** The 1.1 sources with the 1.2 patches, synthesized at 800 ps
  with the unchanged script. The design description is that of 1.2 with
  `clk_core` at 0.800 ns, so sign-off runs the bench, gate simulation,
  mutants and workload power at the grade's period; the 1.2 bench passes
  unchanged (25.83 bytes a cycle). The RTL is not changed for timing.
- **Constraints.** The `clk_core` period is one variable of the constraints
  (`CLK_CORE_PERIOD`, default 888.9 ps), which sign-off's modes pass as
  `vars`; the setup uncertainty and every `clk_core` bound of the crossings
  follow it.
- **Layout.** The 1.1 stages with the grade's overlay
  (`grades/gfe_1g25/settings.tcl` at that commit): the 1.1 core and the pins of
  `views/gfe.lef` (the abstract compares equal), SLVT logic cells only in
  setup repair, Vt recovery after closure (13,297 SLVT cells to 2,747), a
  macro grid of its own for the input register files and more M5 straps over
  the west logic, and the register files' read clocks aimed with their own
  allowance.
- **Trial and levers.** Behind the tree, LVT only and before repair, the
  request path missed by 65.8 ps, the extraction's recurrence by 34.7 ps and
  the delineation loop by 49.5 ps, and no macro path failed (run r32).
  Synthesis at 800 ps, SLVT in setup repair and the 1.1 sizing and
  buffering closed them (runs r33 to r35).
- **Open in 1.3, mended in 1.4.** The VSS drop, 1.17% against the grade's
  1.11%, and the worst hold, 1.3 ps at `scan_in[9]` (run r36).

The records are `runs/r32_grade_trial.rst` (the rebuild of 1.1 and 1.2, the
ECO stage's stop, the faults of 1.2 and the trial), `r33_grade_levers.rst`,
`r34_grade_signoff.rst`, `r35_grade_layout5.rst` and `r36_release.rst` (the
release runs).

## Release 1.2

Release 1.2 is commit ded64fa. In a fresh clone of it, `make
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

Release 1.1 is commit 492d08c; `signoff/gfe.toml` still signs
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

Release 1.0 is commit bde323c, from which 1.0 rebuilds. In a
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
models in `views/gfe_eco1/`. The hand-off of the 1.25 GHz grade is built
from its final layout by `make signoff_g25_views` into
`build/gfe_1g25/handoff`, with the same files (plain SDC at 800 ps, the
cell share with the SLVT share, and from 1.4 the spare list `spares.csv`);
its models are in `views/gfe_1g25/` (those of 1.4; the 1.3 models are at
commit f2e31b5), and its abstract is `views/gfe.lef`. The hand-off of release
1.5 is built from the ECO database by `make signoff_eco2_views` into
`build/gfe_1g25_eco2/handoff`, with the spare list marking the used spares;
its models are in `views/gfe_1g25_eco2/`, and its abstract is `views/gfe.lef`.
The hand-off of the delivered level (releases 1.6 to 1.8) is built from the
derivative's final layout by
`make signoff_sq_views` into `build/gfe_sq/handoff`, with its own offset list
and spare list; its abstract and models are in `views/gfe_sq/`.
`doc/integration.rst` gives the notes for the top level, with which views
belong to which release.

## Targets and results

Targets of release 1.8, the delivered level `gfe_sq`, beside the figures of
release 1.7 on the same outline. The 1.8 figures come from the layout of run
r55 (DEF 0866212a), its sign-off (run r56 at 58ea3e5) and the project's own
checks on that layout; the release run r57 at 22f9b8b gave the same figures.
The 1.7 figures come from runs r48 to r54.

| target | required | measured, 1.8 (`gfe_sq`) | run | 1.7 (r48 to r54) |
|---|---|---|---|---|
| SIGNOFF PASS | `make signoff` of the delivered level | the sign-off command: SIGNOFF PASS (30 passed), and every own step passed, in the work tree and in the release run; again at 94b4c4b with the cmf phase (31 passed, its figures within the record) | r56, r57, r59 | SIGNOFF PASS, also in a release run |
| function | the 1.5 function with the seven port defects mended; bench in both simulators, gate simulation, equivalence, reset check, faults | all 24 bench runs pass; 16 of 16 faults caught, 17 of 17 with the cmf phase and fault of r59 | r55, r56, r59 | 15 of 15 faults |
| FIFO-to-buffer path | every word written at most 16 `clk_core` cycles after its FIFO read | at most 16 in every bench run (assertion `read_to_write_bounded`); every run fails on the 1.7 sources | r55, r56 | up to 19 |
| throughput | at least 22.2 bytes a cycle at the 200GE rate with `odu_valid` low where the stream needs no word, no frame lost | 22.27 (paced phase: 762 frames, none lost); none of 315 lost through bursts of low `odu_valid`; 28.64 with `odu_valid` high in every cycle | r55, r56 | 22.27, none lost; 28.64 |
| outline | die at most 46,400 um2, each side at most 218 um | die 215.62 x 213.84 um, 46,109 um2 (the 1.6 outline); 54.6% after global placement | r55 | the same at 54.8% |
| setup at SS, both modes, OCV | met | +24.1 ps (func), +692.3 ps (shift) | r56 | +13.8 ps |
| hold at SS and FF, both modes | met; every port path at least 3.8 ps at FF | +10.6 ps at FF (shift, `odu_data[159]`), so every port path holds at least 10.6 ps; +12.1 ps in func | r56 | +9.7 ps |
| clock window | every sink at most 350 ps; port registers 270 to 350 ps; skew at most 80 ps | `clk_core` every sink 200.4 to 329.5 ps; port registers 317.6 to 323.2 ps; skew 24.2 ps; `clk_otn` 264.4 to 317.0, 313.0 to 317.0, 4.0 ps (SS) | r56 | 216.4-347.9, 325.7-335.6, 48.1 ps |
| offsets | within 100 ps of nominal, within 15 ps of the tree | 23 sinks, -25 to -85 ps, within 11.7 ps of the tree | r56 | within 9.7 ps |
| spares | 1 to 3% of cell area; every logic cell within 30 um of a complete cluster; tight cells within 15 um of an SLVT cluster | 2.93% (102 clusters); 26.8 um; tight cells 11.8 um; 3,174 tied and unloaded; every kind within 25.9 to 28.4 um (LVT) and 11.3 to 13.8 um (SLVT, to the spare's own centre) | r56 | 2.55%; 26.4 um; 14.4 um |
| SLVT share, hold buffers | at most 35%, at most 4% | 0.48% (spares only), 1.97% | r56 | 0.37%, 2.08% |
| static drop | at most 2.47% VDD, 1.11% VSS | VDD 1.99%, VSS 0.86% | r56 | VDD 2.01%, VSS 0.86% |
| power at the workload | reported | 172.6 mW (TT) | r56 | 171.3 mW |
| mutants, coverage | sign-off's bars | 29 of 30, 16 of 20 (survivors 21; 93, 99, 102, 109); 99.6% lines, 99.0% branches | r56 | 29/30, 17/20; 99.6/99.2% |
| abstract | `views/gfe_sq/gfe.lef` of the same size, the view check passes | 215.622 x 213.84 um; pins moved along their edges by up to 104.8 um; 52 figures of the models within 2 ps of the flat netlist, both bad inputs failed | r55 | its own |
| router violations, DRC, LVS | none | none | r55, r56 | none |

The clock-tree, cell-share, spare, floorplan, scan and view figures come from
the project's own checks (the clock trees on the netlist and parasitics that
sign-off extracted), and the rest are sign-off's. The figures of release 1.5
stand in `runs/r43_eco2_signoff.rst` and `runs/r44_release.rst`, those of
release 1.4 in `runs/r39_grade_signoff.rst`, those of release 1.3 in
`runs/r36_release.rst`, those of release 1.2 in `runs/r28_eco1_signoff.rst`,
and those of release 1.1 in `runs/r24_release.rst`.

### Groups that sign-off reports as not applicable

- `antenna`: no layer of the kit's LEFs has an antenna rule, so there is
  nothing to judge; the finish stage stops if a rule appears.
- `levels`: no macro is a hardened block with a GDS and a netlist of its
  own (the SRAMs and register files are the kit's abstracts), so there is no
  lower level to compare.
- `faults`: `gfe` and `gfe_1g25` list no fault of their own (the general
  faults need no entry); `gfe_eco1` lists the two faults of the 1.2 function,
  `gfe_1g25_eco2` the five of the transmit hold, and `gfe_sq` seventeen, and
  their groups run.
- `frozen`: `gfe`, `gfe_1g25` and `gfe_sq` are new implementations with
  nothing frozen; the frozen tables of `gfe_eco1` and `gfe_1g25_eco2` run.
- `lock`, in a clone that has no locked files beside it (the release runs):
  nothing to compare with. In the work tree `signoff lock` passes.
- `record`, in a run with `--record`: the run writes its figures to
  `runs/signoff.csv` instead of comparing them.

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
chain log (the 1.1 log fails it, r27) and the reset check on the patched RTL;
the faults of the 1.2 function as sign-off faults (2 of 2, r32); the ECO and
finish stages' stop on a wiring fault (seen on a bad input, r32); the 1.25 GHz
grade at 800 ps with setup, hold, clock window, offsets, SLVT share, hold
buffers, VDD drop, die and abstract at their targets (r34 to r36); and the
grade's second base of release 1.4 with spare cells, its VSS drop at 0.92%
and every port's hold at FF at least 10.2 ps, each target of 1.4 met (r37 to
r39), with one whole release run in one fresh clone (r40); and the metal-only
ECO of release 1.5 with its patches, stage, configuration, frozen table and
goals, with every 1.5 target met (r41, r43), the spare check's failure for
an unmapped cell, the floorplan check on final layouts and the spare prefix
read from the settings (r42), and one whole release run of all four levels
in one fresh clone (r44); and the square derivative of release 1.6 with
every 1.6 target met in its sign-off in the work tree (r45 to r47), the
spare check's reach by kind, `make eco2_paths` reading its nets from the ECO
log, the spare prefix read through each level's overlay, and a host sampler
for release runs; and release 1.7, with the seven port defects of 1.0 to 1.6
mended, a port test for each that fails on 1.6, eight sign-off faults, the
paced 200GE throughput met without loss, the interface note's bounds and
corrections, and the delivered level laid out once more and signed off (runs
r48 to r50), with its clock window met by taking the register files' read
clocks off their register leaves on the routed design (runs r51 and r52), a
bad input for the bench runner, and a case that catches the control mutant
91 (run r53), and one whole release run in one fresh clone (r54); and
release 1.8, with the FIFO-to-buffer path held to 16 cycles for every word
and measured in every bench run, a bench phase of bursts after gaps, and
the delivered level laid out again and signed off (runs r55 and r56), and
one whole release run in one fresh clone (r57); and the interface note's
store input, start latency and counter edges measured on 1.8 (run r58); and
a bench phase that puts the later of two client management frames in a word
on each payload byte from 4 to 20, which catches a fault of the UPI that
`STATUS` takes, with that fault as a sign-off fault (run r59).

Open and left out:

- The merged GDS carries the dates at which it was written, so its hash
  differs from build to build; the release run's GDS and the work tree's
  hold the same records apart from those dates (runs r54 and r57), and the DEF is
  the file that rebuilds byte for byte.
- No buffer of finite size keeps every `odu_valid` pattern lossless: a long
  enough run of valid words brings short frames at the full ODU rate, which
  the interface note's rule for full-rate runs covers. In 1.8 a frame is
  dropped only when the 1,024-word buffer or the descriptor store is full.
  The scratch runs with `odu_valid` high in a random 80% of cycles (one seed
  of ten lost one frame of 2,000, run r48) were made on 1.7 and not
  repeated; the bench's bursts phase (81% high, bursts of up to 15) loses
  none, and its paced phase uses the regular pattern of a demapper that
  idles only where the stream needs no word.
- The paced throughput is 22.27 bytes a cycle against 22.2, because the
  phase offers 22.3; it shows that the rate is met without loss, not the
  headroom. Jumbo frames are left out of its window (two 9,600-byte frames
  follow it and are checked for loss only).
- The unqualified tail-open flag of the one-cycle `rst_core_n` defect is
  not caught at the ports once the synchronizer is mended, because the
  internal reset then spans two edges; no sign-off fault stands for it
  (run r48).
- The reset synchronizers' flops are cleared from the pin, so `shim_valid`
  and `reg_ack` fall between edges when a reset starts, and the first edge
  of a reset can find a synchronous-reset flop near its setup time. That
  this leaves no wrong state once the reset has lasted one more edge rests
  on review, since a zero-delay simulation cannot show it.
- The bounds of the interface note (access time, counter edges, start
  latency, blocks ahead, losing runs) come from the RTL and a scratch bench
  that is not in the project (run r48, on 1.7); only nominal periods were
  run. The counter edges, start latency and full-rate runs of 1.8 come from
  a probe of the bench kept in `tests/cases` (run r58), at two periods
  with the clocks' phases as they fall, not swept; no make target runs it.
- The cmf phase puts the later client management frame of a word on
  payload bytes 4 to 20 only. A fault of the aligner's highest-start pick
  that acts only for a start on bytes 0 to 3 or 21 to 31 would not be seen
  by it, and of that pick's one-line faults only the one on bit 4 was
  planted (run r59).
- Detailed routing of the derivative starts from 25 ps of setup miss on the
  global routes, against 20 ps for the other levels (runs r49 and r55).
- The path check rests on registers beside the design that follow its
  pushes, and on the frame buffer's own assertions for the wait of a loaded
  word for its slot. It measures from the read cycle that the top counts 8
  cycles ahead of alignment, an offset asserted for every word.
- The release run of 1.5 took 152 min 42 s against the plan's two and a
  quarter hours. The three levels that r40 also ran took 123 min against
  104 min there, each long step 4 to 39% longer, with no other job on the
  machine; the host's load was not recorded then, so the cause is not known
  (run r44). `scripts/host_sample.py` records it from the next release run.
- At 888.9 ps the bench of 1.5 did not catch the hold acting one cycle late
  (run r46), because its hold writes met no cycle in which a start was due.
  The derivative's bench adds a hold sweep to the requests run; the 1.5
  level keeps its own bench, which catches the fault at 800 ps. Whether a
  hold meets a start decision cannot be seen at the ports, so the sweep's
  own check (at least half of its 16 holds written while frames are
  starting) only guards against a sweep that meets no traffic; at 888.9 ps
  six of its holds meet a start cycle, which a new case or a change in the
  register crossing's latency would move. The sweep is keyed on the run's
  name and the case's attempts.
- The floorplan's drop estimate does not follow sign-off closely (on the
  released layouts it reads VDD low and VSS high), so it screens the
  floorplan only; the straps over its hot strip were added on its reading.
- The tight spare cells of the derivative are those of the four classes on
  paths under 45 ps at global placement, a figure chosen to keep the spares
  within 3% and to take cells of every class; global placement reads these
  classes 8 ps better to 42 ps worse than the routed layout, so the set is a
  proxy for the routed layout's tight paths. The by-kind reach is measured to
  each spare's own centre, so `inv_slvt` reads 15.5 um from a tight cell
  whose cluster centre is 11.6 um away.
- Two buffer macros at the derivative's north-east corner have no clock
  offset, since no tap within reach arrives early enough; hold repair pads
  their inputs (-17.2 and -20.8 ps before repair).
- The equivalence of the ECO netlist rests on a resynthesis of the patched
  RTL that builds its operators as the grade's synthesis recorded them. A
  plain resynthesis left two popcount registers of the extraction
  (`count_cmf[1]` and `[2]`) undecided within the proof's budget (run r43).
  After the synthesis script began to record its choices, the netlists of
  1.1 and the grade came out byte for byte as before; that of the 1.2
  resynthesis was not compared with its earlier copy.
- The costs of the two used spares on sign-off's extraction come from a
  timing session of our own on sign-off's netlist and parasitics with 5% OCV
  (`make eco2_paths`), not from sign-off's reports. Two gates are too few to
  calibrate the table by class.
  `make eco2_paths` reads the two base nets from the ECO stage's log, and
  stops unless the log names exactly one of each.
- The bench's port checks cannot see a hold that acts one cycle late,
  because the interface note leaves a start open until one `clk_core` cycle
  after `reg_ack` rises; the encoder's assertion `hold_starts_nothing`
  catches that fault in the requests run. A start after the rise of
  `reg_req` for a write of 0 but before its `clk_core` part would pass the
  bench. A `TX_CONTROL` write cut by `rst_reg_n` or met by a core reset makes
  the bench take the hold as unknown, and no case drives either.
- The model of 1.5 assumes an empty store when a hold starts while the shim
  requests, and treats a release as a drain; the cases are built to fit. The
  fault patches were made by editing the patched RTL after the bench was
  written.
- The used spare flop joined chain 6, which now has 1,665 flops and inverts
  from `scan_in[6]` to `scan_out[6]`; the scan check does not compare the
  polarity that the ECO's log gives.

- The spare cells are judged on the final DEF by the project's own check;
  sign-off has no spare group. A tight-class cell that repair replaced is
  judged by the cell that drives its net now, or where that net is gone too
  (4 cells of 264) by the cells that the repair logs name in its place
  (run r42). Where a function went into several cells, each of them is
  judged.
- The cost of a spare gate by class (specification) is a formula on the
  Liberty tables and the platform's wire RC, with the class setups on the
  router's extraction, which read the worst path 3.9 ps worse than
  sign-off's. Release 1.5 wired two spare gates into existing paths, and the
  table came within 3.5 ps of both (runs r41 and r43).
- The two moves on the VSS drop (the root chain's spacing and the sink
  buffers' offset) went into one layout, so the share of each was not
  measured (run r38).
- The port hold costs 769 hold buffers in the ECO stage and 22.6 ps of shift
  setup; the SLVT share rose from 3.54% to 4.76%, since Vt recovery stops at
  its floor on the router's extraction (run r39).
- The floorplan and scan check runs on the grade's final layout as a step of
  `make signoff`, but on 1.1 on the placed design only. On a routed layout
  it reports the widest `scan_en` fanout (64 pins on the grade) and holds no
  limit to it, because repair has resized the enable tree. The utilization
  of a final layout includes the tree and repair buffers against the target
  for global placement (0.535 against 0.52 plus or minus 0.02, run r42).
- The spare names are found by the prefix in the layout settings (`spare_`):
  a design flop named so would be left out of the chains and counted as a
  spare.
- The grade's Vt recovery is the overlay's own procedure, because the
  router's power recovery took its own swaps back (run r33); it keeps 15 ps
  of setup on the router's extraction, or 0.5 ps under the start where that
  is less (14.9 ps on layout 7, where sign-off read 18.8 ps).
- The offset windows of the grade are the slacks around each macro clock pin
  on the grade's first layouts (input hold before repair at the placement
  estimate, the rest on the router's extraction), not on sign-off's
  extraction, and were not measured again on the second base.

- The ECO's 0.6 ps setup loss on the `shim_request` path comes from a later
  mean clock arrival in the constraints; which sinks moved it was not traced.
- CI runs the ECO's quick sign-off groups but no `--early` run of the ECO
  level, which would need the whole 1.1 layout first.
- Four control mutants of sign-off's draw survive in 1.1 (91, 93, 100 and
  103), and two control mutants of a second draw (94 and 99). We found no
  legal input that reaches them. The records of runs r11 and r13 give the
  reason for each. They are reasons, not proofs. In 1.8 the control
  survivors are 93, 99 and 102, on the lines of 1.1's 93, 100 and 103, with
  the same reasons, and 109, which holds the aligner's hold flag and changes
  nothing at the ports (run r56); 91 is caught by the types run's CSF frames,
  since 1.7 classifies frames of PLI 4 to 7 by their type header (run r53).
  Survivor 21 of the all draw is new in 1.7 (reason in run r50).
- The smallest margins of 1.1 and 1.2 are hold at FF on port paths: 3.8 ps
  in shift (`scan_in[9]`, 4.8 ps in 1.0) and 8.1 ps in func
  (`shim_request[0]`).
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
- The instance count of the delivered level is 72,875 cells after synthesis
  (run r55) against 50,000 planned.

## Use

The project needs the sign-off command `signoff` on the machine, and the
tools listed in `tools/README.rst` (synthesis, place and route, simulation,
equivalence), with the ASAP7 platform in `$FLOW_HOME`. Make `build/` a link
to a scratch folder before a run.

| command | what it does |
|---|---|
| `make ci` | the test command: generated cases, model tests, the bench in both simulators, sign-off's lock, design, bench, coverage and mutant groups, the 1.1 flow to the placed design with its checks and bad cases, equivalence, the early sign-off run, the reset and scan checks and the back-end checks' bad inputs; and for the delivered level (`gfe_sq`) its patched cases, model tests and bench in both simulators, the bench runner's bad input, sign-off's lock, design and bench groups, its flow to the placed design, its floorplan and scan check and its early sign-off run. The CI parts of the earlier levels (`eco1_ci`, `g25_ci`, `eco2_ci`) stay as targets |
| `make signoff` | from a clean checkout, for the delivered level (`signoff/gfe_sq.toml`): synthesis, every layout stage, the hand-off views and their check, the sign-off command, and the own checks of clock trees, cell share, spares, the floorplan and scan check of the final layout, scan and reset, with one verdict line a step; `SIGNOFF_FLAGS=--release` passes the release bars, and `SIGNOFF_STEPS` names other steps (`layout views command clock_tree cell_share scan reset` of 1.1, and the `eco1_`, `g25_` and `eco2_` steps), which were last run as released at 7a9a4d9 and before |
| `make g25_synth`, `make g25_finish`, `make g25_gds`, `make g25_TARGET` | the 1.25 GHz grade's synthesis, layout (with its spare cells) and GDS in `build/gfe_1g25`, and any other target of the 1.1 flow for the grade (`g25_check_spares`, `g25_setup_classes`, `g25_setup_classes_final`, `g25_macro_windows`, `g25_hold_classes`) |
| `make sq_src`, `make sq_synth`, `make sq_place`, `make sq_gds`, `make sq_TARGET` | the delivered level (releases 1.6 to 1.8): its sources under `build/gfe_sq/src`, its synthesis, layout and GDS in `build/gfe_sq`, and any other target of the 1.1 flow for it (`sq_ir`, `sq_check`, `sq_check_spares`, `sq_macro_windows_cts`, `sq_setup_classes_final`) |
| `make sq_bench`, `make sq_bench_bad`, `make sq_ci`, `make signoff_sq_views`, `make sq_views`, `make sq_picture` | the derivative's bench in both simulators; the bench runner's bad input (a planted assertion must fail the run in both); its CI part; its hand-off in `build/gfe_sq/handoff`, its abstract and models copied into `views/gfe_sq/`, and its layout picture |
| `make spare_cost` | what one spare gate adds to a path at SS by its distance, LVT and SLVT (the specification's table) |
| `make eco2_src`, `make eco2_synth`, `make eco2`, `make eco2_gds` | release 1.5: the patched sources under `build/gfe_1g25_eco2/src`, their synthesis with the grade's operator choices, the metal-only ECO stage on the grade's final database, and its GDS |
| `make eco2_bench`, `make eco2_ci`, `make eco2_paths` | the patched bench of 1.5 in both simulators; with its cases, model tests and its level's quick sign-off groups; the setup through each gate put into an existing path, on sign-off's extraction of 1.4 and 1.5 |
| `make signoff_eco2_views`, `make eco2_views`, `make eco2_picture` | the hand-off of release 1.5 in `build/gfe_1g25_eco2/handoff`, its models copied into `views/gfe_1g25_eco2/`, and its layout picture |
| `make signoff_g25_views`, `make g25_views`, `make g25_picture` | the grade's hand-off in `build/gfe_1g25/handoff`, its models copied into `views/gfe_1g25/`, and its layout picture |
| `make eco1_src`, `make eco1_synth`, `make eco1`, `make eco1_gds` | the patched sources under `build/gfe_eco1/src`, their synthesis, the ECO stage on the 1.1 final database, and its GDS |
| `make eco1_bench`, `make eco1_ci` | the patched bench in both simulators; with the ECO's cases and model tests and its level's quick sign-off groups |
| `make signoff_eco1_views`, `make eco1_views` | the hand-off of release 1.2 from the ECO database, and its models copied into `views/gfe_eco1/` |
| `make handoff` | the hand-off views in `build/handoff` (GDS, LEF, Liberty and SDC for each mode at SS and FF, netlist, SPEF, offset list, cell share); `make views` copies the LEF and Liberty into `views/` |
| `make place`, `make gds` | the flow to the placed design, or to the merged GDS |
| `make check`, `make check_layout LAYOUT_DEF=DEF` | the floorplan and scan check of the placed design, or of any layout of the design (the final one by default); `make g25_check_layout` checks the grade's final layout in its settings |
| `make check_clock_tree check_cell_share` | the clock-tree and cell-share checks on the final netlist |
| `make check_spares` | the spare cells of the final layout: their share of cell area, the distance from every logic cell and tight-class cell to a complete cluster, the distance from the farthest of them to the nearest unused spare of each kind of the level's mixes, and their ties and loads (`SPARES_FLAGS=--eco-log LOG` after a metal-only ECO) |
| `make hold_classes`, `make macro_windows`, `make setup_classes` | the failing hold endpoints and hold buffers by path class, the slack around each macro clock pin for sizing offsets (`macro_windows_cts`: behind the tree before any offset), and the failing setup endpoints by path class at placement and behind the tree (`setup_classes_final`: every endpoint under 100 ps on the final layout) |
| `make scan-check SCAN_DEF=build/gfe/6_final.def` | the scan shift through every chain of the final netlist (`SCAN_ECO_LOG=LOG` after a metal-only ECO, so that the spare flops which the log lists as used may be in a chain) |

A release run is sampled by `scripts/host_sample.py --pid PID --out FILE`,
started beside `make signoff` with its process as PID, which every 15 s
appends the time, the memory in use in MB, the 1-minute load, the host's
busy CPU share, the shares of the run's process tree and of all other
processes, and the busiest other process where it takes over 3% of the
host, and stops when the run ends.

Documents: `doc/specification.rst` (the plan, sizes and margins, RTL freeze,
the ECO, the 1.25 GHz grade, the transmit hold, the square derivative),
`doc/interface.rst` (ports, registers, protocols, resets, port timing),
`doc/integration.rst` (notes for the top level), `doc/design_review.rst`
(review findings and what covers them). Runs and their records are in
`runs/`, with the table of runs in `runs/table.csv`.

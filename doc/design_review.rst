Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. Each finding below is a failing case they
worked through. The plan was then fixed, and each fix has a test or run that
covers it. Findings S1 to S3 came from a second reading of the plan, made
after the first fixes. Findings H1 to H3 came from a reading of the clock
offset plan of release 1.1 against the requirements. Findings E1 to E5 came
from a reading of the release 1.2 ECO plan against the requirements and the
released project. Findings G1 to G4 came from a reading of the plan of the
1.25 GHz speed grade (release 1.3), and findings P1 to P5 from a reading of
release 1.2 as it was released. Findings B1 to B5 came from a reading of the
plan of the grade's second base with spare cells (release 1.4) against the
requirements and the released project, and findings Q1 to Q4 from a reading
of release 1.3 as it was released. Findings T1 to T5 came from a reading of
the plan of the metal-only ECO of release 1.5 against the requirements and
the released project, and findings V1 to V3 from a reading of release 1.4 as
it was released. Findings D1 to D3 came from a reading of the plan of the
square derivative (release 1.6) against the requirements and the released
project, and findings W1 to W4 from a reading of release 1.5 as it was
released. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The payload was descrambled over whole words before the headers were
       found. With a core header at bytes 12 to 15 and the type header at 16 to
       19, the type header was XORed with core-header bits and every tHEC
       failed.
     - high
     - The cHEC is checked on the received bytes. Core headers and idle frames
       are removed first, and the packed payload stream is descrambled with a
       43-bit history (stage 9).
     - bench run ``test=scrambler``: a true scrambler whose state crosses
       headers and runs of idles, and a frame after eight idle frames in one
       word
   * - R2
     - A 9,600-byte frame followed by 64-byte frames: 114 frames commit while
       the long one is sent, against 64 descriptors, so good frames were lost
       with the buffer half empty.
     - high
     - Lengths are packed two to a row of the 64 x 28 macro, start word and
       status are implied, and the store was then enlarged again (S2). A full
       store or buffer drops the arriving frame whole and counts it.
     - bench runs ``test=store`` (200 frames of 64 bytes behind a 9,600-byte
       frame, without loss) and ``test=full`` (a full store, then a full
       buffer, with the drop counts)
   * - R3
     - A 65-byte frame ending in the first half of a line, followed by idles,
       was never written. Rewriting a line after a rewind put a dropped
       frame's word over the unsent tail of the previous frame.
     - high
     - Four word groups with their own addresses and enables (word w in group
       w mod 4). An even slot writes up to two pending words, and a frame's
       last word goes at the next slot.
     - bench run ``test=idle_gap``: 65-byte frames then only idles, and
       dropped frames of every start and end parity, each followed by a good
       frame
   * - R4
     - A word waiting in stage 2 for the first bytes of its successor reached
       the buffer after 17 cycles when ``odu_valid`` had gaps.
     - high
     - The wait moved into the FIFO, ahead of the bounded path, and the stages
       were recounted to 15. See also S1.
     - assertions in the RTL on every word's path, exercised by bench run
       ``test=gaps`` with gaps of every length
   * - R5
     - A client signal fail frame (PTI 100, no Ethernet FCS) was counted as an
       FCS drop.
     - low
     - The type is decoded after the tHEC. Management frames are counted
       apart and the last UPI is kept in ``STATUS``. Other types count as
       unknown.
     - bench run ``test=types``
   * - R6
     - With four requests a cycle, a skid queue of four entries let idles into
       a long frame, because about three cycles pass between the read decision
       and the data.
     - medium
     - The floor on ``SKID_DEPTH`` is derived from the read round trip, and a
       start block is sent only when the queue covers it.
     - bench run ``test=requests``: requests held at four through a 9,600-byte
       frame, no idle inside a frame
   * - R7
     - With one source point per bump at a 50 um pitch, the static drop over
       the buffer rows scaled to about 3.6%.
     - high
     - Each bump is modelled by the strap points under its 16 um pad. The drop
       is checked at the floorplan with the macro powers, and the strap pitch
       over the rows is tightened if needed.
     - IR estimate at the floorplan (r06: 2.26%), and the sign-off ``ir``
       check, which adds each macro's Liberty power to the stated one (r08:
       6.24%; r11, with denser M7 and wider straps: 2.48%)
   * - R8
     - The unit estimates added up to 56,500 cells before scan, the tree and
       repair, above the planned size at any skid depth.
     - medium
     - The per-pair read capture stage was dropped, because a direct read
       across the field fits the cycle. The count is taken at the first
       synthesis and the plan corrected with it.
     - first synthesis count in runs/ (r02), the corrected size in the
       specification (r11), and read timing at SS in sign-off (r11)
   * - R9
     - ``scan_out`` failed its 1.6 ns budget in functional mode, and a
       ``scan_en`` held in both modes left the inserted enable constant.
     - medium
     - Scan ports are budgeted in shift only. In func ``scan_en`` is held at 0
       and ``scan_out`` has a false path with its reason. In shift ``scan_en``
       is timed as a port with a buffer tree.
     - sign-off early run, and the full run r11 in both modes (setup, hold,
       ports and clocks passed)
   * - R10
     - The read pointer crossing was bounded by the destination period
       (1,000 ps) against a source period of 888.9 ps, so clk_otn could
       sample a pointer that was neither old nor new.
     - medium
     - Both pointer crossings are bounded at 888.9 ps.
     - the constraints, the sign-off early run and the crossings check (r11)
   * - R11
     - A reset of one FIFO side took its pointer to zero in one step, a jump
       of several Gray bits, while the far side still read.
     - low
     - Superseded by S3: the FIFO is cleared by a handshake that stops both
       sides until both pointers are zero. A frame cut by it is dropped and
       counted.
     - bench runs ``test=reset_otn``, ``test=reset_core``, ``test=reset_reg``
   * - S1
     - The successor rule forbade reading W+1 after W when W+2 had not arrived,
       so a header at bytes 29 to 31 of W was checked with wrong bytes about
       every ninth cycle at full rate.
     - high
     - Reading is separated from popping. In the cycle after a pop the
       successor is always read for its first bytes. It is popped only when
       its own successor is present, and read again then.
     - bench run ``test=chec``: headers at bytes 29 to 31, clean and with
       single-bit errors, with the FIFO holding only W and W+1
   * - S2
     - 128 descriptors assumed 84 bytes a frame, but GFP-F carries no preamble
       or gap. With 72-byte GFP frames at the full input rate about 171 frames
       arrive while a 9,600-byte frame is sent, and about 200 at the peak.
     - high
     - The store holds 256 lengths: 128 in the macro and 128 in registers.
     - bench run ``test=store``: 200 frames of 64 bytes behind a 9,600-byte
       frame, twice, none lost
   * - S3
     - A one-cycle reset of the clk_otn side was never seen with both pointers
       at zero, so the FIFO hung. A three-cycle reset of the clk_core side
       replayed old words.
     - high
     - The FIFO is cleared by a four-phase handshake from the clk_core side.
       A reset of either side latches a request, and neither side reads or
       writes until both pointers are confirmed zero. Any reset length works.
     - bench runs ``test=reset_otn`` and ``test=reset_core`` with resets of one
       cycle and longer
   * - H1
     - The offset was counted from the nominal 310 ps, but every path into or
       out of a macro pays the move from that pin's own 1.0 arrival (291 to
       335 ps at SS). Hung too high, the write paths could fail setup at SS
       while the hold gain at FF overshot what was needed.
     - high
     - Each offset is sized as a move from its pin's 1.0 arrival: hold
       against the earliest launching register at FF, setup against the
       latest at SS, with the macros' 10% derate in both. Each group's window
       (least move for hold, most for setup) stands beside its offset in the
       specification, and the FF share of each move is measured on the
       macro's own branch by the clock-tree check. Taps on the launching
       registers' branch come first, to keep the reconvergence credit.
     - run r19 (windows of 1.0 by ``scripts/macro_windows.tcl``); run r20
       (setup and hold at SS and FF after repair); run r23 (each group's
       window and measured FF share, and ``make check_clock_tree`` with the
       listed SS offset beside the measured FF one)
   * - H2
     - The 4% target may be out of reach of the macro offsets alone: at most
       about 2,900 of the 5,605 failing func endpoints are macro inputs, and
       shift adds the scan hops.
     - medium
     - The hold buffers and the failing endpoints were counted by class on
       the 1.0 layout. The scan hops came out as large as the macro inputs,
       so the chains are stitched again after the tree, keeping each hop on
       one clock leaf.
     - run r19 (count by class); runs r20 (offsets alone) and r21 (offsets
       and restitched chains); ``make signoff`` step scan (shift through
       every chain of the new order)
   * - H3
     - The read-hold rule "access less the offset" left out the capture
       register's arrival and the uncertainty, about 43 ps.
     - low
     - Reads out of an early macro are checked at FF as a full hold slack,
       with the capture register's own arrival, the uncertainty and the
       register files' early access time from their view (218 ps, 196 ps
       with the 10% early derate).
     - run r19 (read hold of 1.0, 178 ps or more); run r23 (read hold after
       the offsets, 130 ps or more at FF after routing)
   * - E1
     - A configuration includes the locked limits of its own name, so the
       ECO's configuration could not pass the lock check.
     - high
     - ``signoff/gfe_eco1.limits.toml`` is locked and holds the bars of
       ``gfe``.
     - the lock group of ``gfe_eco1`` in CI
   * - E2
     - A set taken from ``ev_sync_loss`` raises the bit one cycle before
       ``SYNC_LOSS`` moves. A clearing write in the next cycle then loses a
       loss, and a read shows the bit without the count. The testbench cannot
       place the cycle, because the loss and the write reach the core through
       the input FIFO and a two-flop synchronizer.
     - medium
     - The bit is set from the loss counter's registered step. The rule is
       stated at the ports, and the testbench accepts either value for a loss
       between the rise of ``reg_req`` and that of ``reg_ack``. The exact edge
       is held by assertions in ``gfe_regs_core``.
     - the patched testbench on the RTL and on the ECO netlist, and the
       assertions in every bench run
   * - E3
     - The 1.1 final database is filled and has no free site. New cells could
       only go where fill is taken out, which a placement keep and a "no cell
       removed" goal would count, or they would force legalization to move
       cells. The finish stage's wiring and antenna checks would not run
       again.
     - medium
     - Only the fill under the new cells is removed, and the gaps are filled
       again. The goals count cells other than fill, and the wiring and
       antenna checks run again on the ECO database. The fix first listed the
       fill in the frozen ``except`` list, but sign-off's frozen check counts
       no fill and fails an ``except`` name that matches no change, so fill is
       not listed.
     - the frozen check of ``gfe_eco1`` and the ECO run record (run r27)
   * - E4
     - One more flop breaks the scan check, which reads the chain lengths
       from the stitch log (1,664 for the chain that the flop joins, against
       1,665 in the ECO netlist), and flips that chain's inversion, while the
       integration notes say that the lengths did not change.
     - medium
     - The ECO stage logs every chain's length, and the ECO's scan check
       reads that log. The integration notes give the new length and
       polarity.
     - the scan shift check of the ECO netlist in ``make signoff``
   * - E5
     - The interface notes say that ``STATUS`` is read-only, that a write to a
       read-only register is ignored and that a read after a write returns
       the written value. After a write of 0x4 to ``STATUS``, bit 2 reads 0,
       against all three.
     - low
     - Bit 2 is write 1 to clear from release 1.2 and reads 0 in 1.1. The
       rule that a read returns the written value holds for ``CONFIG`` only.
     - the register checks of the patched testbench
   * - G1
     - The macro clock offsets of 1.1 have no window at 800 ps: the most move
       into the buffer macros falls from 107 ps to about 20 ps, below the
       75 ps that their input hold needs, and the read side of the register
       files keeps 0.2 ps with no move.
     - high
     - The paths into the macros and out of the register files' read side
       are classes of their own in the trial, to be sped up first; the offsets
       are sized again from the grade's tree, each with its window at 800 ps.
     - the trial's class count (run r32: no macro class fails before repair);
       the macro windows and offset list of the grade (specification, Speed
       grade 1.25 GHz); sign-off's slack and macros groups and the cell-share
       check of ``gfe_1g25``
   * - G2
     - At 800 ps the static drop rises by about 11%, to about 2.68% on VDD,
       over the 2.47% that the integration notes leave room for at the top,
       and the M8 and M9 straps cannot change while the LEF is held.
     - high
     - The grade is held to 2.47% on VDD and 1.11% on VSS. M5 and M6 straps
       over the west region, where the worst node is, come first.
     - sign-off's drop of ``gfe_1g25``, per rail in the run records and the
       integration notes
   * - G3
     - A draft of the plan scaled the shim budgets with the period (0.432 and
       0.360 ns) with no figure from the shim.
     - medium
     - The budgets stay 0.480 and 0.400 ns in the locked limits; the request
       path starts about -48.6 ps short and is the first class planned.
     - sign-off's sdc and slack checks of ``gfe_1g25``; the trial (run r32,
       the request class -29.5 ps placed and -65.8 ps behind the tree)
   * - G4
     - The common constraints bound the crossings at a literal 888.9 ps,
       longer than the new cycle, so the far side could sample a Gray pointer
       with two increments in flight.
     - low
     - Every clk_core bound follows the period variable of the constraints.
     - the grade's constraints as sign-off reads them (its sdc and
       exceptions groups), and the byte-for-byte rebuild of 1.1 and 1.2
       (run r32)
   * - P1
     - The README said that releases are tagged, but the repository holds no
       tags.
     - low
     - Each release is named by its commit, and the README says that the
       tags are not in the repository.
     - the README's release sections
   * - P2
     - No LEF of the kit has an antenna rule, so ``check_antennas`` has
       nothing to judge, while the finish and ECO stages, the ECO table and
       the run records gave "0 antenna violations" as a result.
     - low
     - The check is gone from the route, finish and ECO stages. The finish
       stage counts the layers with an antenna rule and stops if there is
       one. The README gives each group that sign-off reports as not
       applicable, with its reason.
     - the finish stage in every build (0 of 30 layers; the same count is 11
       on another platform's technology LEF, run r32); the README
   * - P3
     - The ECO stage printed router violations and wiring faults and wrote
       its database all the same.
     - medium
     - The stage stops before anything is written when either count is not
       zero, and so does the finish stage for wiring faults.
     - a scratch copy of the ECO stage with the new flop's data wire taken
       away, which stopped with one wiring fault and wrote nothing (run r32)
   * - P4
     - The ``unread_input`` reason of ``gfe_eco1`` said that ``CONFIG`` is
       the only writable register, while ``STATUS`` bit 2 is write 1 to
       clear from 1.2.
     - low
     - The reason names both.
     - ``signoff/gfe_eco1.toml`` and its structure group
   * - P5
     - The two planted faults of the 1.2 function were caught only by the
       register unit's assertions, and sign-off reported ``faults`` as not
       applicable.
     - medium
     - Both are ``[[fault]]`` patches of ``gfe_eco1``, each failing sign-off's
       bench through the assertions, with the large case files named so
       that the fault's copy has them.
     - the faults group of ``gfe_eco1`` (2 of 2, run r32, and every full run
       after it)
   * - B1
     - The spare scan flops stop the stitch and the restitch inside the tree
       stage, which trace every flop of the scan flop types to its clock
       port and stop on a clock from no port (a spare's clock is a tie
       cell); with that loosened, the scan check still fails on 140 flops
       on no chain.
     - high
     - The stitch, the restitch and the scan check leave the spares out by
       name (``spare_prefix``). The check reports them on a line of their
       own and fails on a spare found in a chain.
     - the grade's tree stage and scan check on the 1.4 base (140 spare
       flops on no chain, run r39); ``make scan-check-bad-spare``, which
       fails on a chain flop renamed as a spare and on a spare put on a
       chain's net; the 1.1 and 1.2 DEFs byte for byte
   * - B2
     - One LVT spare gate 15 to 30 um from a path costs 39.5 to 66.2 ps at
       SS with its wires, against +18.8 ps on the grade's worst path, and
       the three classes that failed the LVT trial are where a fix would
       land.
     - high
     - The clusters that serve those classes hold SLVT gates of twice the
       drive, within 15 um of every cell of the classes, planned at 11 um
       and fixed before legalization. The specification gives each class's
       setup and the cost of one spare gate at its rule.
     - the spare check's tight distance (11.4 um, run r39); the
       specification's table (Second base of the grade, What a spare costs)
   * - B3
     - A port hold fix made before routing is lost after it: the route stage
       repairs to 12 ps on global routes and about 10 ps goes in detailed
       routing, and the ECO stage skipped repair while hold was above 0.
       The worst port moved between layouts, so a target on ``scan_in``
       alone could pass with another port under 3.8 ps.
     - medium
     - The target is every port path at FF in both modes. The grade's ECO
       stage repairs hold under 10 ps on the routed design, by its own
       settings, so the 1.1 ECO stage and DEF stay as they are.
     - sign-off's hold of ``gfe_1g25`` at FF by port group (run r39: every
       port path at least 10.2 ps, every path at least 8.8 ps)
   * - B4
     - The single release run had no time budget: 1.1 and 1.2 took 66 min
       and the grade's steps 45 min, about 113 min before the spare step.
     - medium
     - About two hours on eight threads, in one fresh clone with nothing
       beside it.
     - the release run's record with its duration and each sign-off's peak
       memory (run r40: three levels, 104 min; run r44: four levels,
       153 min, over the plan's 135 min, cause not known)
   * - B5
     - The spare check would fail the metal-only ECO that the spares are for:
       a used spare has connected inputs and a loaded output, and the cells
       near its cluster lose their complete cluster.
     - medium
     - The check has an ECO form: it reads the used spares from the ECO
       stage's log, judges ties and loads on the unused ones only, fails on
       a used spare that the log does not list, and gives the distances as
       figures.
     - ``make test_backend_checks``: a floating spare input, a removed
       cluster and a used spare missing from a log each fail, and the good
       case passes
   * - Q1
     - The third lever on the VSS drop of 1.3 (straps over the clock root)
       was dropped when it moved the tree, and the drop stayed at 1.17%.
     - medium
     - The cause was fixed first: the root delay chain stands one strap
       pitch a stage along the south edge and each sink buffer one pitch
       from its tap toward its sink, so the buffers of the root no longer
       stand on one stretch of rail. The offsets are aimed for the new tree
       by the offset stage.
     - VSS 0.92%, VDD 2.17% (run r38, and r39 in full)
   * - Q2
     - The worst hold of 1.3 fell from 3.8 ps (1.1) to 1.3 ps at
       ``scan_in[9]``, and the README called it only the smallest margin.
     - medium
     - As B3; the README gives the port hold as a target with its bar.
     - as B3
   * - Q3
     - The 1.3 release run was split between two clones side by side, one
       sign-off was killed for memory and rerun, and no whole
       ``make signoff`` ran in one clone.
     - medium
     - One whole ``make signoff SIGNOFF_FLAGS=--release`` in one fresh clone
       with nothing beside it.
     - run r40
   * - Q4
     - Every edit of the grade's overlay reran the grade from the floorplan,
       because the whole overlay was in every stage's stamp.
     - low
     - The overlay is a folder with one file for each stage that changes;
       each stage reads its own with ``flow_grade`` and stamps only those.
     - the grade's spare and ECO edits of this release, which reran from
       global placement and from the ECO stage; the 1.1 and 1.2 DEFs byte
       for byte
   * - T1
     - A spare x1 flop cannot drive the hold bit across the die: about 220 um
       of wire is 38 fF, about 470 ps of slew against the 320 ps limit and
       about 390 ps into ``ready``.
     - high
     - The flop stands in the cluster beside the encoder, on an ungated
       ``clk_core`` leaf there. The write enable, the data bit and the read
       term cross the die through spare buffers at most 60 um apart, each
       timed as its own path.
     - sign-off's slew, capacitance and setup on ``gfe_1g25_eco2`` (run r43);
       the table of each new net with its buffers, length and slack (run r41)
   * - T2
     - Keeping the grid's layers fails on the ECO's own wires, since the
       rails on M1 and M2 and the straps on M5 to M7 share their layers with
       signal wires.
     - high
     - The frozen table keeps only the layers that carry nothing but power
       (V7, M8, V8 and M9). The rails and straps below are judged by the base
       layers, LVS and the drop.
     - sign-off's frozen group of ``gfe_1g25_eco2`` (run r43)
   * - T3
     - The scan check fails on the used spare flop, which is in a chain.
     - high
     - The scan check has an ECO form that reads the ECO stage's log, takes a
       listed spare flop as a chain flop and still fails on an unlisted one.
     - the scan shift of the ECO netlist against the ECO's chain log (make
       signoff step ``eco2_scan``); ``make scan-check-bad-eco-spare``, in
       which an unlisted spare flop in a chain fails and the same flop listed
       passes
   * - T4
     - A base gate put on a cluster's tie net would load the tie outside its
       spares and fail the spare check's ECO form.
     - medium
     - Every spare whose connections change is logged as used, and no base
       pin goes on a tie net. Three base cells move one pin each to a new net
       and none is cut out of a path.
     - the spare check's ECO form on the ECO DEF (make signoff step
       ``eco2_spares``); the ECO stage's own check of every new net's pins
   * - T5
     - A stronger spare in place of a slow gate wins nothing back: an SLVT
       NAND2x2 adds 14.1 ps at 0 um against 14.6 ps for an LVT NAND2x1.
     - medium
     - Dropped as a remedy. The gate goes on ``upcoming_valid``, which has
       114.2 ps of setup, and the read term on bit 7, which has 245.4 ps.
     - the cost that the table predicts beside the slack change that
       sign-off measures on each path through a used spare (runs r41, r43)
   * - V1
     - The spare check's failure for a tight cell that is gone could no
       longer fire, since every gone cell fell back to its place in the plan,
       and four cells were judged where no cell stands.
     - medium
     - A gone cell is mapped to the cell that now carries its function,
       through the driver of its net or the repair's log, and the check fails
       where it cannot be mapped.
     - ``make test_backend_checks``: a tight cell that cannot be mapped fails
   * - V2
     - The floorplan check did not know the spares and had never run on the
       grade.
     - medium
     - It leaves out the cells named by the spare prefix, and ``make
       signoff`` runs it on the grade's and the ECO's final layouts. Its
       output for 1.1 is unchanged.
     - make signoff steps ``g25_check`` and ``eco2_check``
   * - V3
     - The spare prefix was typed as a literal in the spare stage and the
       spare check.
     - low
     - Every script reads it from the layout settings.
     - the grade's DEF, byte for byte after the edit (33a55248)
   * - D1
     - The drop targets (2.47% VDD, 1.11% VSS) are 1.1's own figures. The
       square die gets 16 bumps a rail against 18, with its north and east
       strips about 39 and 41 um past the last bump (about 28 and 27 um in
       1.1). The 1.1 grid and root read above the targets in the grade
       (2.59% VDD, 1.17% VSS).
     - high
     - The derivative starts from the grade's second-base grid (the register
       files' macro grid, the second M5 pair over the west logic, the root
       chain and sink buffers one strap pitch apart). The floorplan's
       estimate, now with a trial clock tree, is held to both targets, and
       M5 and M6 straps over the strip that read high get a second pair.
     - the floorplan estimate in run r45 (VDD 0.94%, VSS 0.85%); sign-off's
       drop per rail on ``gfe_sq`` (run r46)
   * - D2
     - The 1.1 ECO stage repairs routed hold only below 0 ps, and its layouts
       have landed at 1.3 to 6.6 ps on port paths, against the 3.8 ps target.
     - medium
     - The derivative's ECO stage repairs hold under 10 ps with a 10 ps
       margin, as the grade's does.
     - sign-off's hold at FF in both modes on ``gfe_sq``, with each port
       group's worst path in run r46
   * - D3
     - The plan listed the netlist, SPEF and GDS among committed views.
     - low
     - ``views/gfe_sq/`` holds only the LEF and the four Liberty files, and
       make builds the SDC, netlist, SPEF, GDS, offset list and spare list
       into ``build/gfe_sq/handoff``.
     - the view check of ``gfe_sq`` and sign-off's rebuilt group (run r46)
   * - W1
     - After an ECO the spare figures counted a cluster with one used cell
       as gone, so the tight cells read 112.2 um from SLVT gates while
       cluster 69's SLVT gates were all unused.
     - medium
     - The spare check reports, for each spare kind of the level's mixes,
       the distance from the farthest logic cell (tight cell for an SLVT
       kind) to the nearest unused spare of that kind, in the base and the
       ECO form. A kind of the mix that the DEF lacks fails.
     - ``make test_backend_checks`` (``spares_missing_kind.def`` fails); the
       ECO form on the 1.5 layout reads 11.6 to 13.5 um for every SLVT kind
   * - W2
     - ``make eco2_paths`` named the two base nets by their synthesized names.
     - low
     - It reads them from the ECO stage's log and stops unless the log names
       exactly one of each.
     - the same table from the 1.5 log; a log without those lines stops it
   * - W3
     - The release run's 18 minutes over plan had no cause, since its
       sampler recorded memory alone.
     - low
     - ``scripts/host_sample.py`` records the memory, the 1-minute load, the
       host's busy share and the shares of the run's processes and of all
       others, with the busiest other process.
     - the sampler's log of the next release run
   * - W4
     - ``SPARE_PREFIX`` was found by a text match on ``flow/settings.tcl``,
       so a prefix set in an overlay would not be seen.
     - low
     - ``scripts/setting.tcl`` reads a setting through the level's settings
       and overlay, and make and the spare check take the prefix and the
       spare mixes from it.
     - an overlay that sets its own prefix gives it; an unknown setting or
       overlay folder stops make

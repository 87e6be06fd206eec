run,commit-or-date,stage,WNS,TNS,hold,overflow,DRC,area,utilization,cells,note
r01,2026-12-22 work tree,synthesis,,,,,,,,58482,flow bring-up before the frame buffer and encoder existed; both were scratch stand-ins in build/ so no figure of this run describes the design
r01,2026-12-22 work tree,global placement,-126.9,-1205.1,-9.8,,,,0.520,,placement_growth 1.03 measured here
r01,2026-12-22 work tree,detailed placement,9.6,0.0,10.3,,,,0.523,,all floorplan and scan checks passed; equivalence of the placed netlist passed
r02,1a4b1b8,synthesis,,,,,,11443.9,,86868,first synthesis of the whole RTL at SKID_DEPTH 7 (first build of the frame buffer and encoder); 13370 registers; plan was about 50000 instances
r02,1a4b1b8,global placement,-203.8,-376201.3,-9.7,,,,0.526,,
r02,1a4b1b8,detailed placement,-216.5,-214511.1,10.3,,,,0.530,,1848 failing endpoints in the encoder skid queue fed by shim_request; see r02_first_full_rtl.rst
r02,1a4b1b8,IR estimate,,,,,,,,,VDD 2.50% and VSS 2.21% of 0.70 V at TT
r03,2026-12-22 work tree before 385e057,synthesis,,,,,,10529.6,,79910,encoder rework in progress
r03,2026-12-22 work tree before 385e057,detailed placement,-92.1,-1745.5,10.4,,,,0.526,,placed netlist proved equal to the RTL
r04,385e057,detailed placement,-179.2,-8793.4,10.3,,,,0.524,,worst path from the descriptor read index to the north-east buffer macro's ce_in; placement_growth 1.04 from here on
r05,0fe46d0,synthesis,,,,,,10451.6,,78710,13414 registers
r05,0fe46d0,floorplan,,,,,,11924.5,0.513,83384,core 303.43 x 153.36 um; IR estimate VDD 2.13% and VSS 1.79% of 0.70 V at TT
r05,0fe46d0,global placement,-126.6,-1365.4,-9.9,,,12247.5,0.520,87494,density overflow 0.0995
r05,0fe46d0,detailed placement,-45.8,-137.6,10.3,,,12417.5,0.523,89494,6 failing endpoints all in the encoder from shim_request; target -44; see r05_placed.rst
r05,0fe46d0,checks,,,,,,,,,floorplan and scan check 1470 items passed; 13 bad cases rejected; placed netlist equivalent to the RTL; sign-off early run passed placement (taps) constrained exceptions and sdc
r06,b05702f,synthesis,,,,,,,,67365,13569 registers; second build of the frame buffer and encoder at SKID_DEPTH 6
r06,b05702f,floorplan,,,,,,12151.4,0.513,67365,core 296.24 x 149.04 um; die 300.56 x 153.36 um; IR estimate VDD 2.26% and VSS 1.96% of 0.70 V at TT
r06,b05702f,detailed placement,23.1,0.0,10.3,,,10959.5,0.523,76784,setup met at SS with ideal clocks; all floorplan and scan checks passed; see r06_placed.rst
r07,611a97d,clock tree,,,,,,,,,clk_core 279.7 to 327.1 ps and clk_otn 293.7 to 309.3 ps at SS after the tree; no offsets listed
r07,611a97d,post-tree repair,18.6,0.0,8.0,,,,,,hold at FF; 8774 hold buffers; shift mode met
r07,611a97d,detailed route,38.9,0.0,3.6,0,0,,,,router's own extraction; global route converged to no overflow; 0 antenna violations
r07,611a97d,final,38.9,0.0,3.6,0,0,12099.0,,83993,hold buffers 7.24% of cell area; SLVT 0%; clock-tree check passed; see r07_routed.rst
r08,b05702f,sign-off,-0.8 (hold FF),,,,0,,,,SIGNOFF FAIL: hold 0.8 ps at FF; VDD drop 6.24%; mutants 70%; see r08_signoff.rst
r09,14c4bb7,synthesis,,,,,,,,67500,RTL 6fd6c57 with the SYNC entry fix in extraction
r09,14c4bb7,detailed placement,2.2,0.0,10.5,,,,0.522,,
r09,14c4bb7,final,33.0,0.0,9.6,0,0,12425.9,,87564,router's extraction; hold buffers 8.95% of cell area; sign-off power and ir alone read VDD 3.39% and VSS 1.80%; see r09_routed.rst
r10,45c045f,final,22.8,0.0,9.7,0,0,,,,denser M7 and wider straps; sign-off power and ir alone read VDD 2.47% and VSS 1.13%; see r10_grid.rst
r11,e53a761,synthesis,,,,,,21302.8,,68088,13664 registers; frozen RTL
r11,e53a761,detailed placement,19.1,0.0,10.3,,,,0.521,77406,
r11,e53a761,final,38.5,0.0,9.6,0,0,12393.7,,87114,router's extraction; hold buffers 7.99%; SLVT 0%; clock-tree and scan checks passed
r11,e53a761,sign-off,48.8,0.0,4.8,,0,12394,,,SIGNOFF OPEN: 28 passed; only the record open; VDD drop 2.48%; mutants 30 of 30; see r11_signoff.rst
r12,d31025d,sign-off,48.8,0.0,4.8,,0,12393.7,,,SIGNOFF PASS: 28 passed; figures in runs/signoff.csv; see r12_signoff.rst
r13,2c550eb,sign-off,48.8,0.0,4.8,,0,12393.7,,,SIGNOFF PASS at the final commit with the larger bench; mutants 30 of 30 and 16 of 20; second draw 29 of 30 and 18 of 20; see r13_signoff.rst
r14,fcf43ee,sign-off,48.8,0.0,4.8,,0,12393.7,,,make signoff from a fresh clone: SIGNOFF PASS (30 passed) and every own check passed; layout as r11; views within 1.6 ps of flat; see r14_signoff.rst
r15,3e50890,sign-off,48.8,0.0,4.8,,0,12393.7,,,first release candidate: make signoff from a fresh clone; every step passed; see r15_release.rst
r16,3e50890,sign-off,48.8,0.0,4.8,,0,12393.7,,,first release candidate: signoff run --release; SIGNOFF PASS with nothing open; see r15_release.rst
r17,bde323c,sign-off,48.8,0.0,4.8,,0,12393.7,,,release 1.0: make signoff from a fresh clone; every step passed; checks in the production timer; see r17_release.rst
r18,bde323c,sign-off,48.8,0.0,4.8,,0,12393.7,,,release 1.0: signoff run --release; SIGNOFF PASS with nothing open; see r17_release.rst
r19,ad033b5,hold classes,,,,,,12393.7,,,release 1.0 layout counted by hold class: 12070 hold buffers (989.8 um2) of which 5156 at macro inputs and 5192 on scan hops; see r19_hold_classes.rst
r20,1a0834f work tree,repair,,,,,,,,,levers judged after tree and hold repair: hold buffers 8559 (695.5 um2) in 1.0; 3545 (283.0) with offsets alone; 1168 (100.0) with offsets and restitch; see r20_levers.rst
r21,a92beb8 work tree,sign-off,35.4,0.0,6.4,,0,11558.8,,,offsets and restitch routed; --only timing power ir placement passed (11); power 169.11 mW; hold buffers 1.26%; set the offset stage's routing allowance; see r21_routed.rst
r22,a92beb8,sign-off,49.0,0.0,3.4,,0,11553.7,,,committed offset flow routed; --only timing power ir placement passed (11); view check failed on scan_in hold (2.2 ps optimistic); see r22_candidate.rst
r23,20fda1b,sign-off,38.7,0.0,3.8,,0,11538.9,,,release 1.1 layout: signoff --record SIGNOFF PASS (29 passed); hold buffers 1607 (141.6 um2) 1.23%; power 169.12 mW; see r23_signoff.rst
r24,492d08c,sign-off,38.7,0.0,3.8,,0,11538.9,,,release 1.1: make signoff from a fresh clone; every step passed; layout as r23; see r24_release.rst
r25,492d08c,sign-off,38.7,0.0,3.8,,0,11538.9,,,release 1.1: signoff run --release; SIGNOFF PASS with nothing open; see r24_release.rst
r26,c22cbd7 work tree,layout,,,,,,11538.9,,,flow code folded (one chain-end rule; restitch reuses center); rebuild from the floorplan gave the final DEF of r23 byte for byte (85f9bb0d); CI passed in 7.5 min
r27,3d13619,eco,31.4,0.0,4.1,,0,11540.4,,,ECO 1 stage on the 1.1 final database: 13 cells added (0 moved/removed/resized); 38 nets rerouted; router extraction; layout groups of gfe_eco1 passed; see r27_eco1.rst
r28,85623be,sign-off,38.1,0.0,3.8,,0,11540.4,,,"ECO level gfe_eco1: signoff --record SIGNOFF PASS (30 passed); frozen and goals pass (13 added, 0 moved/removed, 38 nets rerouted); see r28_eco1_signoff.rst"
r29,ded64fa,sign-off,38.1,0.0,3.8,,0,11540.4,,,release 1.2: make signoff from a fresh clone; every step of 1.1 and of the ECO passed; layouts as r23 and r28; see r29_release.rst
r30,ded64fa,sign-off,38.7,0.0,3.8,,0,11538.9,,,release 1.2: signoff run signoff/gfe.toml --release; SIGNOFF PASS with nothing open; see r29_release.rst
r31,ded64fa,sign-off,38.1,0.0,3.8,,0,11540.4,,,release 1.2: signoff run signoff/gfe_eco1.toml --release; SIGNOFF PASS with nothing open; see r29_release.rst
r32,c51f825..6c98571,trial,-65.8,-2371.8,,,,,,69824,1.25 GHz grade trial LVT at 800 ps behind the tree before repair: shim_request -65.8 (24 ends) extract -34.7 (151) delineate -49.5 (128); no macro or scan class fails; 1.1 and 1.2 DEFs rebuilt byte for byte; ECO stage stops on a bad input; faults of 1.2 2 of 2; see r32_grade_trial.rst
r33,369c721,sign-off,20.5,0.0,10.4,,0,11686.2,,,1.25 GHz grade layout 1 (SLVT in setup repair): signoff 28 passed (rebuilt and record not yet possible); VDD 2.59% VSS 1.20%; SLVT 8.99%; see r33_grade_levers.rst
r34,3ac3e19,sign-off,18.4,0.0,6.6,,0,11565.7,,,1.25 GHz grade layout 4: signoff --record SIGNOFF PASS (29 passed); VDD 2.17% VSS 1.22% (VSS over the grade's 1.11%); own clock-tree check failed one offset by 0.8 ps; see r34_grade_signoff.rst
r35,f91a400,sign-off,18.7,0.0,1.3,,0,11606.8,0.533,77567,1.25 GHz grade layout 5 (release candidate f2e31b5): signoff --only slack clocks electrical placement routing size power --record passed; own checks passed; SLVT 3.54% hold buffers 1.38%; see r35_grade_layout5.rst
r36,f2e31b5,sign-off,18.7,0.0,1.3,,0,11606.8,0.533,77567,"release 1.3: make signoff --release from fresh clones split in two (1.1 and 1.2 steps; the grade steps); SIGNOFF PASS gfe (29), gfe_eco1 (31, rerun alone after an out-of-memory kill), gfe_1g25 (29); every own check passed; VSS 1.17%; see r36_release.rst"
r37,86dfba0,placement,-62.1,-2955.9,,,,,0.531,,"1.25 GHz grade second base at placement: 70 spare clusters (53 lattice, 17 for the tight classes; 20 with SLVT gates), 2090 cells 248.4 um2; farthest cell 26.1 um, tight 11.4 um; classes behind the tree before repair shim_request -62.1 extract -23.9 delineate -36.2 (WNS and TNS of that table); 1.1 and 1.2 DEFs byte for byte; see r37_spares.rst"
r38,f09bf7f,sign-off,14.3,0.0,8.9,,0,11967.9,,,"1.25 GHz grade layout 6 (spares, spread clock root, ECO hold under 10 ps): --only power,ir,slack,clocks then a whole signoff --record, SIGNOFF PASS (29 passed); VDD 2.17% VSS 0.92%; one offset 14.9 ps from its listed figure; see r38_vss_drop.rst"
r39,4c6e7ab,sign-off,18.8,0.0,8.8,,0,11943.1,0.541,80812,"1.25 GHz grade layout 7, release candidate of 1.4: signoff --record SIGNOFF PASS (29 passed); every port hold at FF at least 10.2 ps; VSS 0.92%; offsets within 7.0 ps; own checks passed; see r39_grade_signoff.rst"
r40,4c6e7ab,sign-off,18.8,0.0,8.8,,0,11943.1,0.541,80812,"release 1.4: one make signoff SIGNOFF_FLAGS=--release in one fresh clone, nothing beside it, 104 min 12 s; SIGNOFF PASS gfe (29), gfe_eco1 (31), gfe_1g25 (29); all 22 steps passed; DEFs 85f9bb0d 08231ca3 33a55248 byte for byte; peak memory 27.0 GB; see r40_release.rst"
r41,1d88857,ECO (router),14.9,0.0,10.7,,0,11943.1,,80812,"release 1.5 metal-only ECO on the 1.4 final database: 23 spares in 11 clusters, 23 new nets, 47 nets rerouted, no cell added/removed/moved/resized (fill included), 0 router violations; new paths at least 87.3 ps setup and 19.9 ps hold at FF; DEF a5782994"
r42,34968f7,checks,,,,,,,,,"spare check, floorplan check and spare prefix mended with no layout change: the grade rebuilt from global placement and 1.1 from global placement, DEFs 85f9bb0d 08231ca3 33a55248 byte for byte; 4 tight cells removed by repair now judged by the cells that carry them (remap logs), farthest tight cell 11.4 um; floorplan and scan check on the grade final DEF 1469 passed (utilization 0.535 without spares and fill); see r41_spare_checks.rst"
r43,7871cdd,sign-off,20.3,0.0,8.8,,0,11943.1,,80812,"release 1.5 (gfe_1g25_eco2): signoff --record SIGNOFF PASS (31 passed; frozen and goals kept, 47 nets rerouted, equivalence proved with the operator choices of the grade's synthesis); the first run at ee807c4 failed equiv on 2 undecided popcount registers"
r44,6367889,sign-off,20.3,0.0,8.8,,0,11943.1,,80812,"release 1.5: one make signoff SIGNOFF_FLAGS=--release in one fresh clone, first job of its session, nothing beside it, 152 min 42 s; SIGNOFF PASS gfe (29), gfe_eco1 (31), gfe_1g25 (29), gfe_1g25_eco2 (31); all 32 steps passed; DEFs 85f9bb0d 08231ca3 33a55248 a5782994 byte for byte; peak memory 26.5 GB; see r44_release.rst"
r45,bb3da6a,global placement,9.6,0.0,10.6,,,,0.522,,"gfe_sq trial, placed with LVT-only lattice spares; floorplan check 1743 passed, early sign-off passed; floorplan estimate with a trial tree and the hot-strip straps VDD 0.94% VSS 0.85%; see r45_sq_trial.rst"
r45,bb3da6a,routed,33.4,0.0,12.2,0,0,,,,"gfe_sq routed trial on the router's RC; hold buffers 2.85%; setup classes decided four tight spare classes; the 1.1 offset list as a seed missed two north-east macros, own list sized from the windows behind the tree"
r46,2756b15,sign-off,47.1,0.0,9.8,,0,11989,,66991,"gfe_sq first sign-off: 29 passed, faults failed (the late hold escaped the 1.5 bench at 888.9 ps) and record failed (first run); VDD 2.03% VSS 0.86%, 170.4 mW, every port path at least 9.8 ps at FF; own checks passed; see r46_sq_signoff.rst"
r47,833fd23,sign-off,47.1,0.0,9.8,,0,11989,,66991,"gfe_sq signoff --record: SIGNOFF PASS (30 passed), faults 7 of 7 with the derivative bench's hold sweep; figures equal to r46; see r47_sq_record.rst"
r48,0cc2340,bench,,,,,,,,,"release 1.7 port tests: the 1.7 bench on the 1.6 sources 6 passed and 18 failed (every new phase fails; paced 15.52 bytes a cycle with 308 of 762 frames lost), on the 1.7 sources 24 passed (paced 22.27, none lost); 9 planted faults, 8 caught and made sign-off faults; see r48_port_defects.rst"
r49,a4e0119,routed,5.2,0.0,12.3,0,0,,0.548,,"release 1.7 layout in the 1.6 core (54.8% after global placement): improvement bounded to 15 rows for the tight reach (14.4 um), detailed routing from -20.4 ps on global routes, ECO stage with a 10% slew margin; DEF 2c0ccbc4; see r49_sq17_layout.rst"
r50,a4e0119,sign-off,14.3,0.0,9.7,,0,13101,,87025,"release 1.7 signoff --record: SIGNOFF PASS (30 passed), faults 15 of 15, paced 22.27; earlier runs failed electrical on two slews at 5% and 0% margin; own clock-tree check fails, 7 clk_core sinks at 350.3 to 353.5 ps; a root chain one stage shorter took global-route setup to -37.8 ps; see r50_sq17_signoff.rst"
r51,7f91ea3,routed,7.0,0.0,12.3,0,0,,0.548,,"release 1.7 clock window: the register files' read clocks 0 to 3 made their register leaves the latest sinks; offsets of -10 ps from the tree stage took global-route setup to -83.5 ps, and with the root chain aimed 12 ps earlier -80.3 ps (not kept); the ECO stage drives each macro clock pin on a register leaf from the leaf's input net through a BUFx16f: latest sink 344.2 ps on the router's extraction; DEF 2ede32b3; see r51_sq17_clock_leaves.rst"
r52,021da95,sign-off,13.8,0.0,9.7,,0,13103,,87033,"release 1.7 signoff --record: SIGNOFF PASS (30 passed), faults 15 of 15, paced 22.27; every own check passed, clock tree 216.4 to 347.9 ps on sign-off's extraction; see r52_sq17_signoff.rst"
r53,work tree after 32b8a4c,bench,,,,,,,,,"release 1.7: the types run sends two CSF frames whose type header ends on byte 0 or 2 of a word with no other payload; signoff --only bench,mutants,coverage: control mutants 17 of 20 (91 caught), all 29 of 30, coverage unchanged; the five older fault patches rewritten without offsets, faults 15 of 15; see r53_sq17_mutant91.rst"
r54,73d00cd,release,13.8,0.0,9.7,,0,13103,,87033,"release run of 1.7: one make signoff SIGNOFF_FLAGS=--release in a fresh clone, 9 of 9 steps passed in 50 min, SIGNOFF PASS (30 passed), figures equal to r52 and r53, DEF 2ede32b3; the GDS differs only in its header dates; see r54_release.rst"
r55,f072448,routed,14.5,0.0,12.3,0,0,,0.546,72875,"release 1.8: both words of a frame end pass to the buffer together, no output queue wait; path assertion read_to_write_bounded: at most 16 cycles in all 24 runs, every run fails on the 1.7 sources; synthesis 72875 cells; detailed improvement held to 9 rows (tight reach 16.3 um at 15 rows, 11.7 um at 9); global routes -24.4 ps on the delineation loop; DEF 0866212a; see r55_sq18_layout.rst"
r56,58ea3e5,sign-off,24.1,0.0,10.6,,0,12919,,87027,"release 1.8 make signoff --record: SIGNOFF PASS (30 passed), faults 16 of 16, paced 22.27; every own check passed, clk_core 200.4 to 329.5 ps on sign-off's extraction; see r56_sq18_signoff.rst"
r57,22f9b8b,release,24.1,0.0,10.6,,0,12919,,87027,"release run of 1.8: one make signoff SIGNOFF_FLAGS=--release in a fresh clone, 9 of 9 steps passed in 45 min, SIGNOFF PASS (30 passed), figures equal to r56, DEF 0866212a; the GDS differs only in its header dates; see r57_release.rst"
r58,5a32db1,bench probe,,,,,,,,,"interface note on 1.8: probe tests/cases/interface_edges_probe.patch on the delivered bench; counters move at the 18th or 19th edge after the successor of a frame's last word (1.7: 18th to 23rd), starts 23 to 26 edges (1.7: 23 to 27), no run of 7 to 128 frames at the full ODU rate lost a frame (1.7: 7 frames of 65 bytes); see r58_interface_edges.rst"
r59,94b4c4b,sign-off,24.1,0.0,10.6,,0,12919,,87027,"cmf phase of the types run: the later of two client management frames in a word on payload bytes 4 to 20, UPI in STATUS; fault sq_fault_cmf_upi_half (position[4] from bits[31:17]) passed the old bench and fails the types run in both simulators; make signoff in the work tree: SIGNOFF PASS (31 passed), faults 17 of 17, DEF 0866212a, figures equal to r56; see r59_cmf_upi_position.rst"

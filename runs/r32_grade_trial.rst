r32: rebuild of 1.1 and 1.2, the ECO stage's stop, and the trial of the 1.25 GHz grade
=======================================================================================

Run r32 covers the first steps of release 1.3, in the work tree from commit
c51f825 to 6c98571.

Rebuild of 1.1 and 1.2
----------------------

The constraints now take the ``clk_core`` period from one variable (commit
f1ec0a7), and the flow stages have the speed grade's hooks (369c721). Both
changes alter the content stamps of every stage, so ``make eco1`` ran
synthesis, every 1.1 stage and the ECO stage again. Both databases came out
byte for byte as released:

=======================  ==========  ==========
DEF                      released    r32
=======================  ==========  ==========
1.1 ``6_final.def``      85f9bb0d    85f9bb0d
1.2 ``7_eco.def``        08231ca3    08231ca3
=======================  ==========  ==========

The finish stage and the ECO stage were changed in the same rebuild
(c7401aa): a wiring fault or router violation now stops either stage, and the
antenna check is gone. No layer of the kit's LEFs has an antenna rule (the
finish stage counts 0 of 30 layers of the technology LEF), so
``check_antennas`` had nothing to judge, and the "0 antenna violations" of
earlier records and logs was no result. The finish stage stops if a layer
ever has a rule. The same layer count, run by hand on the technology LEF of
the sky130hd platform on this machine, counts 11 layers with rules.

The ECO stage's stop, seen on a bad input
-----------------------------------------

A scratch copy of ``eco/eco1/eco.tcl`` destroyed the wire of the new flop's
data net after detailed routing, and ran into a scratch folder. The stage
stopped before it wrote a database or a DEF::

    bad input: wire of u_regs.u_core.sync_lost_next destroyed
    eco: 0 router violations
    eco: 1 wiring faults
    Error: eco_bad.tcl, 426 eco: 0 router violations and 1 wiring faults

The folder held the log and the reports, and no ``7_eco.odb`` or
``7_eco.def``. The unchanged stage, in the rebuild above, printed 0 and 0 and
wrote both.

Faults of the 1.2 function in sign-off
--------------------------------------

``signoff/gfe_eco1.toml`` lists the two faults as ``[[fault]]`` patches of the
patched register unit (``tests/cases/eco1_fault_early_set.patch`` and
``tests/cases/eco1_fault_clear_wins.patch``). The first run of the faults
group caught the early set and not the clear: the copy that a fault runs in
had left out the bench's case files of over 1 MB, so ``test=chec`` and
``test=workload`` failed with and without the fault. With the three large
case files named under ``needs``, ``signoff run signoff/gfe_eco1.toml --only
faults`` passed 2 of 2 (116 s). Run by hand on a patched copy, the bench
fails 10 runs with the early set (``core_sync_lost_rises_with_count``) and
two with the clear (``core_sync_lost_loss_wins``, in ``test=chec`` in both
simulators).

Trial of the grade
------------------

The 1.2 RTL was synthesized at 800 ps with LVT alone (69,824 cells, 13,665
registers; the synthesis estimate misses 800 ps by 72 ps, on a path from the
core reset synchronizer to ``shim_valid``) and laid out on the 1.1 outline
with the 1.1 flow to the tree (``make g25_setup_classes``). The failing
setup endpoints at SS by class, before any repair (``scripts/setup_classes.tcl``):

================  =====================  ====================================
class             placed, ideal clocks   behind the tree, no offsets
================  =====================  ====================================
shim_request      12, TNS -158.5 ps,     24, TNS -777.1 ps, worst -65.8 ps
                  worst -29.5 ps
extract           1, worst -1.5 ps       151, TNS -1,652 ps, worst -34.7 ps
delineate         9, worst -6.9 ps       128, TNS -1,942 ps, worst -49.5 ps
buffer macro in   0                      0
descriptor in     0                      0
register files    0 (in), 0 (read)       0 (in), 0 (read)
buffer read       0                      0
other ports       0                      0
FIFO, register    0                      0
port, encoder
scan (shift)      0                      0
================  =====================  ====================================

The worst path of each failing class behind the tree:

- ``shim_request[2]`` to ``u_encode.remaining_base[5]``: ten gates of the
  skid queue and the idle choice (289 ps), with the input budget counted
  from the mean clock arrival (316.1 ps) and the capture register 41.5 ps
  earlier (274.6 ps).
- ``u_extract.u_pack.pack_start[29]`` to ``u_extract.u_decode.word_tail_open``
  (the frame-boundary recurrence): launch at 319.2 ps, capture at 277.2 ps.
- ``u_delineate.successor_4[467]`` to
  ``u_delineate.g_exit[11].u_sync_position.low[3]`` (the delineation loop):
  launch at 332.7 ps, capture at 273.6 ps, so 59 ps of the miss is the
  tree's skew before repair.

No path into or out of a macro fails before repair, and neither does scan.
The levers taken, in the order of the plan: synthesis at 800 ps (done
above); SLVT by swap, in setup repair only, for logic cells (flops, latches
and clock gates stay LVT, hold repair pads with LVT), because every failing
class is logic between registers and the request class is 66 ps short, more
than sizing alone gave in 1.1; sizing and buffering as in 1.1. Placement of
the encoder, further clock offsets and the RTL were kept back until the
routed result showed a need. The macro offsets of 1.1 were kept to see their
setup at 800 ps on the routed layout (run r33).

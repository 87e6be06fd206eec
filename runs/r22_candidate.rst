r22: the offset flow of commit a92beb8
======================================

Commit a92beb8 (offsets placed by the final offset stage, chains restitched by
leaf) was built from the placed design of 1.0 through the merged GDS in a work
tree, and then through the clock-tree, cell-share and scan checks, ``make
handoff`` and ``make check_views``, and ``signoff run signoff/gfe.toml --only
timing,power,ir,placement``.

=============================  ================  ================
figure                         1.0 (r14)         r22
=============================  ================  ================
setup at SS (sign-off)         48.8 ps           49.0 ps
hold, worst (sign-off)         4.8 ps            3.4 ps
power at the workload          170.0 mW          169.1 mW
standard-cell area             12,394 um2        11,554 um2
hold buffers                   12,070, 989.8     1,644, 145.0 um2
                               um2 (7.99%)       (1.26%)
=============================  ================  ================

All 11 checks that ran passed. Every listed offset came within 9.0 ps of the
extracted tree (the limit is 15), and the measured FF moves were 0.47 to
0.78 of the SS ones. Before repair no macro input failed hold at FF, and the
reads out of the macros kept 147 ps of hold at FF (placement estimate). The scan shift passed
through all ten chains.

Finding
-------

The view check failed: in shift mode the model read ``scan_in`` hold 2.2 ps
better than the flat netlist at SS and at FF (limit 2 ps), and sign-off's
worst hold, 3.4 ps at FF in shift, was the same path (``scan_in[3]`` to
``u_regs.u_core.addr[10]``). The restitch had moved each chain's first flop,
and ``scan_in`` drove the 10.9 fF wire to it straight from the port, so the
neighbour's driver saw that wire, and the model read the hold of those bits
up to 2.9 ps better than the flat netlist. Each scan input now has a
BUFx4 at its pin (commit 5396868, run r23).

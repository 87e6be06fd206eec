r47: recorded sign-off of the square derivative
===============================================

``make signoff_sq_command SIGNOFF_FLAGS=--record`` ran ``signoff run
signoff/gfe_sq.toml --record`` at commit 833fd23 in the work tree, eight
threads, with nothing else running (33 min 37 s). The layout is that of run
r46 (commit 2756b15); between the two runs only the derivative's bench
changed, by the hold sweep in its requests run (``derivatives/gfe_sq/
bench.patch``), and with it the copy of the sources that the level reads
(``build/gfe_sq/src``, whose RTL is unchanged).

::

    PASS  bench        17 of 17 items passed
    PASS  faults       7 of 7 items passed, 191 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_client_bytes_per_cycle=28.64 synth_cells=67435 die_area_um2=46109 core_area_um2=44272 cell_area_um2=11989 wire_length_um=7.711e+05 power_mw=170.36 period_ns=0.8889 setup_slack_ns=0.047058 hold_slack_ns=0.009849 timed_endpoints=72457 exceptions=25 excepted_endpoints=326 max_delays_ns=5.8889
    SIGNOFF PASS gfe_sq: 30 passed; not applicable: frozen, antenna, levels, record

Each fault was caught by the derivative's bench:

==============================  ==============  ==========================================
fault                           run             caught by
==============================  ==============  ==========================================
``sq_fault_early_set``          ``chec``        ``core_sync_lost_rises_with_count``
``sq_fault_clear_wins``         ``chec``        ``core_sync_lost_loss_wins``
``sq_fault_hold_ignored``       ``types``       start block in lane 0 while the hold is 1
``sq_fault_stops_in_flight``    ``types``       ``shim_valid`` 0000 after a request of 5
``sq_fault_read_bit``           ``types``       register 0x003 read 0x00000040
``sq_fault_late``               ``requests``    ``hold_starts_nothing`` (the hold sweep)
``sq_fault_core_reset_kept``    ``reset_core``  ``core_tx_hold_reset``
==============================  ==============  ==========================================

Every figure equals that of run r46, so the timing, drop, power, clock,
spare and port-hold tables of r46 stand for this layout. Coverage is 99.6%
of lines and 97.3% of branches, and the mutants 30 of 30 and 16 of 20, as in
r46. The 14 figures are the level's row group in ``runs/signoff.csv``, which
the record group of later runs compares.

Not run here: the release run of all five levels in one fresh clone.

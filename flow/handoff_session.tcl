lassign [split $::env(HANDOFF_VIEW) _] mode corner
set layout $::env(HANDOFF_LAYOUT)
set out   $::env(HANDOFF_DIR)
set corner_libs {ss SLOW_LIBS ff FAST_LIBS}

# ONE CORNER
# A session holds one corner. With several loaded, the fast view takes the slow clock-to-output and
# the latencies mix corners.
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env([dict get $corner_libs $corner]) {
  read_liberty $lib
}
read_db $layout.odb
read_spef $layout.spef

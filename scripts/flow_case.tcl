source flow/settings.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $build/2_floorplan.odb
source $::env(FLOW_CASE)

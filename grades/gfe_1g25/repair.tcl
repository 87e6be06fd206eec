# FASTER FLAVOUR
# The grade's dont-use list bars SLVT. Setup repair alone may swap SLVT logic cells in; flops, latches and
# clock gates stay LVT, the tree's buffers are held by the stages, and hold repair pads with LVT.
set fast_vt_barred {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

proc grade_before_setup_repair {} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
  set_dont_use $::fast_vt_barred
  remap_record
}

proc grade_after_setup_repair {} {
  set_dont_use $::env(DONT_USE_CELLS)
  remap_log
}

# REMAPPED CELLS
source flow/remap.tcl

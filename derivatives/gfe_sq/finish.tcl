# FILL
# A gap beside an SLVT cell takes SLVT fill.
proc grade_fill {} {
  lappend ::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# SPARE CELLS
# Clusters of spares on a staggered lattice: two rows 11.5 um inside the central band between the buffer
# macro rows, one row 14 um inside the south edge and one 20.8 um inside the north edge, where few cells
# stand, and 16 pitches across the core, so that every cell is within 30 um of a cluster (the
# specification, section "Spare cells").
set spare_rows        {16.2 57.7 95.7 130.4}
set spare_columns     16
set spare_margin      3.0    ;# core edge to the first cluster of a row
set spare_shift_limit 12.0   ;# a cluster on a macro or its halo moves at most this far, else is dropped
set spare_cluster_rows 2
set spare_tap_allowance 0.5  ;# um a row of a cluster may need to step over a tap

# The LVT mix of every cluster: kind, master, count.
set spare_mix {
  inv   INVx2_ASAP7_75t_L   2
  inv   INVx4_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   2
  buf   BUFx4f_ASAP7_75t_L  1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  2
  or2   OR2x2_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L 2
  oai21 OAI21x1_ASAP7_75t_L 2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  sdf   SDFHx1_ASAP7_75t_L  2
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_tie_high {nand2 and2 aoi21 aoi22 xor2}  ;# the rest go to the tie-low, to share the load

# TIGHT CLASSES
# The clusters serving the classes that failed the LVT trial hold SLVT gates of twice the drive too,
# within 15 um of each of their cells. They are planned at 11 um on the global placement, since
# legalization and repair move the cells by up to 2 um after it.
set spare_tight_classes {shim_request extract delineate}
set spare_fast_mix {
  inv   INVx4_ASAP7_75t_SL   2
  buf   BUFx6f_ASAP7_75t_SL  1
  nand2 NAND2x2_ASAP7_75t_SL 2
  nor2  NOR2x2_ASAP7_75t_SL  2
  aoi21 AOI21x1_ASAP7_75t_SL 1
  oai21 OAI21x1_ASAP7_75t_SL 1
  xor2  XOR2x2_ASAP7_75t_SL  1
}
set spare_tight_reach 11.0
set spare_reach_limit 30.0
set spare_tight_limit 15.0

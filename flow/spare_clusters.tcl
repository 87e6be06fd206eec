# SPARE CLUSTERS OF RELEASE 1.4
# Sourced by the overlays whose spares have this mix and these rules (the specification, section "Spare
# cells").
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

# The SLVT gates of twice the drive that the clusters serving the tight classes hold too.
set spare_fast_mix {
  inv   INVx4_ASAP7_75t_SL   2
  buf   BUFx6f_ASAP7_75t_SL  1
  nand2 NAND2x2_ASAP7_75t_SL 2
  nor2  NOR2x2_ASAP7_75t_SL  2
  aoi21 AOI21x1_ASAP7_75t_SL 1
  oai21 OAI21x1_ASAP7_75t_SL 1
  xor2  XOR2x2_ASAP7_75t_SL  1
}
set spare_reach_limit 30.0
set spare_tight_limit 15.0

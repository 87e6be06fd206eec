# SPARE CELLS
# Clusters on a staggered lattice: four rows evenly inside the band between the buffer macro rows (y 46.2
# to 169.8 um with the halos), and one row 22 um inside each of the north and south core edges, where only
# the west strip takes clusters. Twelve pitches across the core keep every cell within 30 um of a cluster
# (the specification, section "Square derivative (release 1.6)").
set spare_rows        {24.0 61.7 92.6 123.5 154.4 192.0}
set spare_columns     12
set spare_margin      3.0    ;# core edge to the first cluster of a row
set spare_shift_limit 12.0   ;# a cluster on a macro or its halo moves at most this far, else is dropped
set spare_cluster_rows 2
set spare_tap_allowance 0.5  ;# um a row of a cluster may need to step over a tap

# The LVT mix of every cluster, as in release 1.4: kind, master, count.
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
# The classes whose worst setup on the routed trial (run r45) lies under what an LVT spare costs at its
# 30 um rule, 66.2 ps: shim_request 33.4, extract 42.7, delineate 43.0 and register_port 65.5 ps. Their
# cells on every path under 45 ps at global placement get clusters with SLVT gates of twice the drive too,
# planned at 10 um for the 15 um rule: at 11 um one cell under a new cluster was pushed 20 um away by
# legalization and ended 16.7 um from one. Global placement reads these classes 8 ps better to 42 ps worse
# than the routed layout; 66.2 ps here took 1,956 cells and 3.3% of the cell area in spares, and 45 ps
# is the least figure that takes cells of all four classes (shim_request's worst is 41.6 ps here).
set spare_tight_classes {shim_request extract delineate register_port}
set spare_tight_slack 45.0
set spare_fast_mix {
  inv   INVx4_ASAP7_75t_SL   2
  buf   BUFx6f_ASAP7_75t_SL  1
  nand2 NAND2x2_ASAP7_75t_SL 2
  nor2  NOR2x2_ASAP7_75t_SL  2
  aoi21 AOI21x1_ASAP7_75t_SL 1
  oai21 OAI21x1_ASAP7_75t_SL 1
  xor2  XOR2x2_ASAP7_75t_SL  1
}
set spare_tight_reach 10.0
set spare_reach_limit 30.0
set spare_tight_limit 15.0

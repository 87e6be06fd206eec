# DETAILED IMPROVEMENT
# In the fixed core, at 54% after global placement, detailed improvement left free moves tight cells out
# of the 15 um reach of their SLVT clusters (run r49). Reach is measured as the sum of the x and y
# distances, and the bound applies to each axis, so 9 rows (2.43 um) keep a move within the 5 um between
# the spare plan's 10 um reach and the rule.
set improve_rows 9

# SPARE CELLS
# Clusters on a staggered lattice: four rows evenly inside the band between the buffer macro rows (y 46.2
# to 169.8 um with the halos), and one row 22 um inside each of the north and south core edges, where only
# the west strip takes clusters. Twelve pitches across the core keep every cell within 30 um of a cluster
# (the specification, section "Square derivative (release 1.6)").
source flow/spare_clusters.tcl
set spare_rows        {24.0 61.7 92.6 123.5 154.4 192.0}
set spare_columns     12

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
set spare_tight_reach 10.0

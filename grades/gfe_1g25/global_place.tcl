# SPARE CELLS
# Clusters of spares on a staggered lattice: two rows 11.5 um inside the central band between the buffer
# macro rows, one row 14 um inside the south edge and one 20.8 um inside the north edge, where few cells
# stand, and 16 pitches across the core, so that every cell is within 30 um of a cluster (the
# specification, section "Spare cells").
source flow/spare_clusters.tcl
set spare_rows        {16.2 57.7 95.7 130.4}
set spare_columns     16

# TIGHT CLASSES
# The clusters serving the classes that failed the LVT trial hold SLVT gates of twice the drive too,
# within 15 um of each of their cells. They are planned at 11 um on the global placement, since
# legalization and repair move the cells by up to 2 um after it.
set spare_tight_classes {shim_request extract delineate}
set spare_tight_reach 11.0

# HOLD ON THE ROUTED DESIGN
# Detailed routing takes about 10 ps of the hold that global routing's repair left, and the 1.1 stage
# repairs only below 0 ps, so its layouts landed at 1.3 to 6.6 ps on port paths. Hold is repaired
# here whenever it is under 10 ps on the router's extraction.
set eco_hold_margin 10
set eco_hold_floor  $eco_hold_margin

# HOLD ON THE ROUTED DESIGN
# Detailed routing takes about 10 ps of the hold that global routing's repair left, and the 1.1 stage
# repairs only below 0 ps, so its layouts landed at 1.3 to 6.6 ps on port paths. Hold is repaired
# here whenever it is under 10 ps on the router's extraction.
set eco_hold_margin 10
set eco_hold_floor  $eco_hold_margin

# SLEW ON THE ROUTED DESIGN
# Sign-off's extraction read two pins of release 1.7 at 322.1 and 320.5 ps against the 320 ps limit, which
# the router's extraction read within it (run r50); on the first the router read 301.9 ps, 6.7% under
# sign-off. Repair keeps 10% of each limit in hand here.
set eco_slew_margin 10

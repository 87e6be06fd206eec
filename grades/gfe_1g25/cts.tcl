# ROOT DELAY
# The worst VSS node of release 1.3 lay beside the clk_core root (x 98.9 um, y 3.2 um, runs r34 to r36):
# the two root delay buffers, the tree's root buffer and nine sink buffers of the early macros stood
# within 6 um by 3 um, and all switch at every edge. Each stage of the chain stands one strap pitch west
# of the next, and each sink buffer a strap pitch from its tap toward its sink.
set root_delay_spacing 5.4
set sink_driver_offset 5.4

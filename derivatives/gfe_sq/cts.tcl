# ROOT DELAY
# As in the second base of the grade: the root delay chain and the sink buffers of the early macros stand
# one strap pitch apart, so that they do not all switch on the same rails beside the clk_core pin.
set root_delay_spacing 5.4
set sink_driver_offset 5.4

# CLK_CORE PERIOD
# One set of constraints serves every speed grade of the block. The period of clk_core in ps comes from
# the environment variable CLK_CORE_PERIOD, which the layout and sign-off set for a grade; without it the
# period is the 1.125 GHz grade's. The setup uncertainty is 2.5% of the period, to 0.1 ps, and every
# clk_core bound of the crossings is one period.
if {[info exists ::env(CLK_CORE_PERIOD)]} {
  set clk_core_period $::env(CLK_CORE_PERIOD)
} else {
  set clk_core_period 888.9
}
set clk_core_setup_uncertainty [expr {round($clk_core_period * 0.25) / 10.0}]

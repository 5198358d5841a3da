source sdc/ananas_sar.func.sdc

# a whole core period of extra setup uncertainty, so that every clk_core path misses
set_clock_uncertainty -setup 970 [get_clocks clk_core]

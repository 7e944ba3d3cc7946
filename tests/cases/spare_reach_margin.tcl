# The core clock loses 30 ps more of every setup margin, which shortens the own reach of the
# tightest registers below their nearest spares.
set_clock_uncertainty -setup 56.8 [get_clocks core_clk]

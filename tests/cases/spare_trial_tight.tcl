# Every core_clk setup margin is 30 ps smaller, which a change of two legs at 20 um cannot fit.
set_clock_uncertainty -setup 56.8 [get_clocks core_clk]

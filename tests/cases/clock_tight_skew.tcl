# A skew limit of 5 ps, which no tree of this size meets.
set skew_limits {core_clk 5.0 lnk_clk 5.0}

# A skew limit of 5 ps, which no tree of this size meets.
set skew_limit 5.0

# A setup margin of 1 ns at every gate enable, which no enable of a 0.89 ns clock meets.
set setup_limit 1000.0

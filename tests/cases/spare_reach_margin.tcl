# The core clock loses 80 ps more of every setup margin, so that more than 5% of the registers
# keep less margin than the full reach needs. The derivative's bound holds for either design.
# 60 ps more left release 1.5's layout of run r19 at 3.79%, and the case passed.
set_clock_uncertainty -setup 106.8 [get_clocks core_clk]
set tight_share 5.0

# The core clock loses 60 ps more of every setup margin, so that more than 5% of the registers
# keep less margin than the full reach needs. The derivative's bound holds for either design.
set_clock_uncertainty -setup 86.8 [get_clocks core_clk]
set tight_share 5.0

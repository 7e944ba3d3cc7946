# Chains 0 to 13 hold core_clk flops, chain 14 lnk_clk flops and chain 15 crx_clk flops.
set scan_chains_by_clock {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
    lnk_clk {14}
    crx_clk {15}
}

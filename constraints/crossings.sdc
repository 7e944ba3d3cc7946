# RESETS
# Each reset is asserted asynchronously and released through a synchronizer in its own domain,
# so only its spread is bounded. Every bound stays under the shorter period of the two clocks
# (specification, Clocks and resets), so successive codes never overlap at a sampling edge.
set_max_delay 790 -ignore_clock_latency -from [get_ports {core_rst_n lnk_rst_n crx_rst_n}]
# No hold relation exists at an asynchronous reset pin.
set_false_path -hold -from [get_ports {core_rst_n lnk_rst_n crx_rst_n}]

# CORE TO LINK AND CREDIT
# Core signals reach the other domains only through synchronizers, the Gray-coded write pointer
# and handshakes, so only their spread is bounded. The bounds start at registers: scan_en, which
# the shift mode times from core_clk into every domain, is no crossing.
set_max_delay 790 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks {lnk_clk crx_clk}]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks {lnk_clk crx_clk}]

# LINK TO CORE AND CREDIT
# Link signals reach the other domains only through synchronizers, the Gray-coded read pointer and
# handshakes, so only their spread is bounded.
set_max_delay 790 -ignore_clock_latency -from [all_registers -clock lnk_clk] -to [get_clocks core_clk]
set_max_delay 890 -ignore_clock_latency -from [all_registers -clock lnk_clk] -to [get_clocks crx_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock lnk_clk] -to [get_clocks {core_clk crx_clk}]

# CREDIT TO CORE AND LINK
# Credit and acknowledge counts cross as held values under a handshake, and the reset state
# through synchronizers, so only their spread is bounded.
set_max_delay 790 -ignore_clock_latency -from [all_registers -clock crx_clk] -to [get_clocks core_clk]
set_max_delay 890 -ignore_clock_latency -from [all_registers -clock crx_clk] -to [get_clocks lnk_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [all_registers -clock crx_clk] -to [get_clocks {core_clk lnk_clk}]

# LANE FIFO WRITE POINTER
# The write pointer lies on the path from a batch close to the pins, so its crossing is
# bounded tighter than the others (specification, Latency). The leading * takes the
# derivative's u_core. as well.
set_max_delay 500 -ignore_clock_latency -from [get_cells *u_link.u_fifo_write.write_gray*] -to [get_cells *u_link.u_fifo_read.u_write_pointer_sync.stage1*]

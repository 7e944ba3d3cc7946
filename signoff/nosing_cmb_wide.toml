include = "signoff/nosing_cmb_wide.limits.toml"
design = "design_wide.json"
patience = 3

# The wide-payload derivative of release 1.5 (specification, Wide-payload derivative): the same
# block with sixteen 256 x 128 payload macros, built in build/wide. Its top nosing_cmb_wide holds
# the batcher as u_core, so every instance path below starts there.

# GOALS
# The 1.25 GHz grade (specification, Speed grade). The bench checks its own latency limit of
# 11.25 ns, so the grade's 7 x 0.798 + 5 x 1.0 ns stands here.

[[goal]]
figure = "period_core_clk_ns"
max = 0.798

[[goal]]
figure = "bench_latency_ns"
max = 10.58

[[goal]]
figure = "power_mw"
max = 136

[files]
synth = "build/wide/synth/nosing_cmb_wide.v"
def = "build/wide/flow/final.def"
gds = "build/wide/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/wide/nosing_cmb_wide.lef"
built = "build/wide/views/nosing_cmb_wide.lef"

[[rebuilt]]
committed = "views/wide/nosing_cmb_wide_*.lib"
built = "build/wide/views/nosing_cmb_wide_*.lib"

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# Synchronizers are two flops, as in "Example of multi-clock design?", reply of 14 February 2021
# (dual flip-flop synchronizer for a single bit). Pointers move only after the data has landed,
# as in the reply of 15 February 2021 on the FIFO synchronizer.

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.u_credit_reset.stage2", "crx_rst_n"]
to = ["u_core.u_link.u_pacing.u_credit_reset_sync.stage1"]
reason = "the credit side's synchronized reset enters the link domain through two flops, so that pacing stops while the credit side is in reset; the raw reset reaches it only through the credit synchronizer's clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.u_fifo_write.write_gray", "u_core.u_link.u_fifo_read.read_gray", "u_core.u_link.u_fifo_read.state", "u_core.u_link.u_fifo_write.request_q", "u_core.u_link.u_credit.u_credit_cross.request", "u_core.u_link.u_credit.u_credit_cross.acknowledge", "u_core.u_link.u_credit.u_ack_cross.request", "u_core.u_link.u_credit.u_ack_cross.acknowledge"]
reason = "Gray-coded lane FIFO pointers, the Gray-coded link state of the FIFO flush (one bit changes a step), the flush request, and the four-phase handshakes of the held credit and acknowledge counts"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.u_credit.u_credit_cross.hold", "u_core.u_link.u_credit.u_ack_cross.hold"]
reason = "held counts: the destination loads them only once the request has crossed through its synchronizer, and the source keeps them until the acknowledge returns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lnk_rst_n", "crx_rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2", "u_core.u_link.u_link_reset.stage1", "u_core.u_link.u_link_reset.stage2", "u_core.u_link.u_credit_reset.stage1", "u_core.u_link.u_credit_reset.stage2"]
reason = "one reset synchronizer a domain, asserted at once and released on the second edge of its own clock"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "lnk_rst_n", "crx_rst_n"]
reason = "in the shift mode scan_mode routes each reset pin around its synchronizer, and with scan_en timed rather than held the pins reach the registers' data inputs through the capture path too. The tester holds every reset static through shift and capture, so no reset edge falls while the registers are clocked."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lnk_rst_n", "crx_rst_n"]
reason = "the units' reset pipeline flops, and the in_ready and cpl_valid flops, see a reset's assertion through the synchronizer's asynchronous clear. A reset lasts at least 16 ns, so a flop that catches the edge settles many cycles before the release, and the release comes only from the synchronizer's last stage on its own clock, which is timed. The bench checks every reset alone and together, at its minimum length and in each cycle of a transfer between clocks (test=reset, test=reset_sweep)."

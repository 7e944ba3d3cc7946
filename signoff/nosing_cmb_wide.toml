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
from = ["core_rst_n"]
to = ["u_core.u_ingress.reset", "u_core.u_config.reset", "u_core.u_assembler.reset", "u_core.u_arbiter.reset", "u_core.u_mirror.reset", "u_core.u_drain.reset", "u_core.u_west.reset", "u_core.u_east.reset", "u_core.u_link.u_fifo_write.core_reset", "u_core.u_link.u_credit.core_reset", "u_core.u_ingress.in_ready", "u_core.u_config.cpl_valid"]
reason = "one reset pipeline flop a core unit, and the in_ready and cpl_valid flops, see the core reset's assertion through the synchronizer's asynchronous clear, so two units may enter reset one edge apart. The reset lasts at least 16 ns and is released only from the synchronizer's last stage, which is timed, so every unit is in reset together for at least one edge before the common release. No core state outlives the reset: every core register is cleared, and the lane FIFO's write pointer, which the reset holds for the flush, counts only writes that its own link_up register admits, while the flush empties the FIFO before the link reads past it. The bench checks every reset alone and together, at its minimum length and in each cycle of a transfer between clocks (test=reset, test=reset_sweep)."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["lnk_rst_n"]
to = ["u_core.u_link.link_reset"]
reason = "the link side's one reset register takes the link reset's assertion through the synchronizer's asynchronous clear and drives the lanes, the pacing with the sent count, the FIFO read side and the credit crossing's destination on timed lnk_clk paths, so they all take the reset on the same edge. A flop that catches the assertion's edge settles long before the release, which comes only from the synchronizer's last stage. The link side's own testbench forces this register to take the assertion an edge late and checks the sent count against the beats at the pins and the lanes in step (make bench-link-side)."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["crx_rst_n"]
to = ["u_core.u_link.u_credit.credit_reset"]
reason = "the credit side's one reset register takes the credit reset's assertion through the synchronizer's asynchronous clear and drives the acknowledge count and the source halves of both held-value crossings on timed crx_clk paths, so they take the reset on the same edge. A flop that catches the assertion's edge settles long before the release, which comes only from the synchronizer's last stage."
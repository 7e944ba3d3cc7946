// The wide-payload derivative (specification, Wide-payload derivative): one 256 x 128 payload
// macro a bank at each end, and its own top nosing_cmb_wide. The other files are those of
// rtl/files.f.
+define+CMB_WIDE_PAYLOAD
rtl/cmb_sync.v
rtl/cmb_reset_sync.v
rtl/cmb_clock_gate.v
rtl/cmb_clock_invert.v
rtl/cmb_held_sync.v
rtl/cmb_fifo_ram.v
rtl/cmb_fifo_write.v
rtl/cmb_fifo_read.v
rtl/cmb_lane.v
rtl/cmb_link_pacing.v
rtl/cmb_credit.v
rtl/cmb_link_side.v
rtl/cmb_payload_ram_wide.v
rtl/cmb_desc_ram.v
rtl/cmb_write_queue.v
rtl/cmb_first_one.v
rtl/cmb_ingress.v
rtl/cmb_config.v
rtl/cmb_assembler.v
rtl/cmb_arbiter.v
rtl/cmb_queue_mirror.v
rtl/cmb_drain.v
rtl/cmb_bank_end.v
rtl/nosing_cmb.v
rtl/nosing_cmb_wide.v

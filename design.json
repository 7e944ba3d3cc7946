{
  "top": "nosing_cmb",
  "files": [
    "rtl/cmb_sync.v",
    "rtl/cmb_reset_sync.v",
    "rtl/cmb_clock_gate.v",
    "rtl/cmb_clock_invert.v",
    "rtl/cmb_held_sync.v",
    "rtl/cmb_fifo_ram.v",
    "rtl/cmb_fifo_write.v",
    "rtl/cmb_fifo_read.v",
    "rtl/cmb_lane.v",
    "rtl/cmb_link_pacing.v",
    "rtl/cmb_credit.v",
    "rtl/cmb_link_side.v",
    "rtl/cmb_payload_ram.v",
    "rtl/cmb_desc_ram.v",
    "rtl/cmb_write_queue.v",
    "rtl/cmb_first_one.v",
    "rtl/cmb_ingress.v",
    "rtl/cmb_config.v",
    "rtl/cmb_assembler.v",
    "rtl/cmb_arbiter.v",
    "rtl/cmb_queue_mirror.v",
    "rtl/cmb_drain.v",
    "rtl/cmb_bank_end.v",
    "rtl/nosing_cmb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.798,
      "target_ns": 0.798
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "crx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "crx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nosing_cmb_tb",
    "files": [
      "model/cmb_ref_model.sv",
      "tb/nosing_cmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.798",
      "+test=credit +period_ns=0.798",
      "+test=latency +period_ns=0.798",
      "+test=batching +period_ns=0.798",
      "+test=order +period_ns=0.798",
      "+test=config +period_ns=0.798",
      "+test=reset +period_ns=0.798",
      "+test=reset_sweep +period_ns=0.798",
      "+test=stress +period_ns=0.798",
      "+test=stress +seed=2 +period_ns=0.798",
      "+test=stress +seed=37 +period_ns=0.798",
      "+test=error_wrap +period_ns=0.798"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmb_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

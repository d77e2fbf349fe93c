{
  "top": "ceiba_tnr",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/metal_revision.v",
    "rtl/apb_regs.v",
    "rtl/config_cdc.v",
    "rtl/pix_intake.v",
    "rtl/line_buffer.v",
    "rtl/w_binning.v",
    "rtl/ref_builder.v",
    "rtl/block_matcher.v",
    "rtl/prefetch.v",
    "rtl/state_window.v",
    "rtl/warp_fetch.v",
    "rtl/update_lane.v",
    "rtl/bayer_out.v",
    "rtl/state_writeback.v",
    "rtl/stripe_sequencer.v",
    "rtl/ceiba_tnr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceiba_tnr_tb",
    "files": [
      "tb/ceiba_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=blanking",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=3",
      "+test=apb",
      "+test=markers",
      "+test=pan",
      "+test=edges",
      "+test=exact",
      "+test=preview"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceiba_tnr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ceiba_tnr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "sulafat_comp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/ring_interface.sv",
    "rtl/register_crossing.sv",
    "rtl/layer_context.sv",
    "rtl/mesh_store.sv",
    "rtl/carry_save_tree.sv",
    "rtl/span_setup.sv",
    "rtl/perspective.sv",
    "rtl/texel_fetch.sv",
    "rtl/line_buffer.sv",
    "rtl/row_refill.sv",
    "rtl/bilinear_filter.sv",
    "rtl/pixel_fifo.sv",
    "rtl/blend.sv",
    "rtl/sulafat_comp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sulafat_comp_tb",
    "files": [
      "tb/sulafat_tb_pkg.sv",
      "tb/clock_reset.sv",
      "tb/ring_agent.sv",
      "tb/row_source.sv",
      "tb/upstream_source.sv",
      "tb/downstream_sink.sv",
      "tb/chain_checker.sv",
      "tb/sulafat_comp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +row_latency=4",
      "+test=ring:status_commit:clear_event",
      "+test=commit:row_framing",
      "+test=core_reset:short_reset:core_first:held_frame",
      "+test=ring_reset:ring_cut:ring_first",
      "+test=misses:capture_reset",
      "+test=row_jump:base_jump",
      "+test=disabled:early_frame:disabled_credits +row_latency=8",
      "+test=slips",
      "+test=early_frame:early_sof:row_restart +row_latency=3",
      "+test=stalls +seed=2 +row_latency=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sulafat_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

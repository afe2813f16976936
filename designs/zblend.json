{
  "top": "zblend",
  "files": [
    "rtl/zblend_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/apb_regs.sv",
    "rtl/carry_save_tree.sv",
    "rtl/prefix_add.sv",
    "rtl/chroma_resamp.sv",
    "rtl/coord_gen.sv",
    "rtl/frame_ctrl.sv",
    "rtl/gain_blend.sv",
    "rtl/luma_resamp.sv",
    "rtl/ram_64x28.sv",
    "rtl/motion_buf.sv",
    "rtl/param_interp.sv",
    "rtl/ram_64x256.sv",
    "rtl/ref_buf.sv",
    "rtl/ref_fill.sv",
    "rtl/win_xbar.sv",
    "rtl/ref_path.sv",
    "rtl/reset_sync.sv",
    "rtl/shadow_regs.sv",
    "rtl/zblend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zblend_tb",
    "files": [
      "tb/zblend_model.sv",
      "tb/zblend_agent.sv",
      "tb/zblend_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +hold_in_reset",
      "+test=stalls,b1_marks +seed=3 +hold_in_reset",
      "+test=dr2 +hold_in_reset",
      "+test=commit_reset +hold_in_reset",
      "+test=dr3,r56 +hold_in_reset",
      "+test=dr4 +hold_in_reset",
      "+test=dr5,r52 +hold_in_reset",
      "+test=dr6,n2 +hold_in_reset",
      "+test=sof +hold_in_reset",
      "+test=recovery,abort_request +hold_in_reset",
      "+test=bypass,n1 +hold_in_reset",
      "+test=edges +hold_in_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/zblend_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mozarkite_xic",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/pixel_input.sv",
    "rtl/state_store.sv",
    "rtl/offset_gain.sv",
    "rtl/lag_removal.sv",
    "rtl/line_control.sv",
    "rtl/defect_interp.sv",
    "rtl/motion_detect.sv",
    "rtl/blend.sv",
    "rtl/pixel_output.sv",
    "rtl/writeback.sv",
    "rtl/config_pixel.sv",
    "rtl/ring_node.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist.sv",
    "rtl/mozarkite_xic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.69,
      "target_ns": 8.69
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mozarkite_xic_tb",
    "files": [
      "tb/mozarkite_xic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=vectors +seed=1",
      "+test=writeback +seed=2",
      "+test=underflow +seed=3",
      "+test=commit +seed=4",
      "+test=ring_reset +seed=5",
      "+test=pix_reset +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2",
      "+test=frames +seed=8",
      "+test=bist +seed=9 +bist_halt_clocks=5126",
      "+test=random +seed=10",
      "+test=timing +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

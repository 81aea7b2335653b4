{
  "top": "tarpon_sf",
  "files": [
    "rtl/tarpon_ahb_slave.sv",
    "rtl/tarpon_clock_gate.sv",
    "rtl/tarpon_sync.sv",
    "rtl/tarpon_control_config_link.sv",
    "rtl/tarpon_control_hist_link.sv",
    "rtl/tarpon_control.sv",
    "rtl/tarpon_sram_256x64.sv",
    "rtl/tarpon_fifo_sp.sv",
    "rtl/tarpon_hist_increment.sv",
    "rtl/tarpon_hist_lookup.sv",
    "rtl/tarpon_sram_256x32.sv",
    "rtl/tarpon_hist.sv",
    "rtl/tarpon_reset_sync.sv",
    "rtl/tarpon_seg_path.sv",
    "rtl/tarpon_tile_best.sv",
    "rtl/tarpon_tile_fit.sv",
    "rtl/tarpon_tile_history.sv",
    "rtl/tarpon_tile_lane.sv",
    "rtl/tarpon_tile_output.sv",
    "rtl/tarpon_tile_register.sv",
    "rtl/tarpon_tile_tracker.sv",
    "rtl/tarpon_tile.sv",
    "rtl/tarpon_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "hclk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tarpon_sf_tb",
    "files": [
      "tb/tarpon_sf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=same_bin",
      "+test=distinct_bins",
      "+test=applies",
      "+test=compute_reset",
      "+test=fabric_reset",
      "+test=corners",
      "+test=registers",
      "+test=load_t",
      "+test=compute_reset +seed=2",
      "+test=fabric_reset +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tarpon_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tarpon_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings_sp.tcl",
    "sdc": [
      "constraints/tarpon_sf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tarpon_sf",
  "files": [
    "build/eco/src/rtl/tarpon_ahb_slave.sv",
    "build/eco/src/rtl/tarpon_clock_gate.sv",
    "build/eco/src/rtl/tarpon_sync.sv",
    "build/eco/src/rtl/tarpon_control_config_link.sv",
    "build/eco/src/rtl/tarpon_control_hist_link.sv",
    "build/eco/src/rtl/tarpon_control.sv",
    "build/eco/src/rtl/tarpon_sram_512x32.sv",
    "build/eco/src/rtl/tarpon_fifo.sv",
    "build/eco/src/rtl/tarpon_hist_increment.sv",
    "build/eco/src/rtl/tarpon_hist_lookup.sv",
    "build/eco/src/rtl/tarpon_sram_256x32.sv",
    "build/eco/src/rtl/tarpon_hist.sv",
    "build/eco/src/rtl/tarpon_reset_sync.sv",
    "build/eco/src/rtl/tarpon_seg_path.sv",
    "build/eco/src/rtl/tarpon_tile_best.sv",
    "build/eco/src/rtl/tarpon_tile_fit.sv",
    "build/eco/src/rtl/tarpon_tile_history.sv",
    "build/eco/src/rtl/tarpon_tile_lane.sv",
    "build/eco/src/rtl/tarpon_tile_output.sv",
    "build/eco/src/rtl/tarpon_tile_register.sv",
    "build/eco/src/rtl/tarpon_tile_tracker.sv",
    "build/eco/src/rtl/tarpon_tile.sv",
    "build/eco/src/rtl/tarpon_sf.sv"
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
      "build/eco/src/tb/tarpon_sf_tb.sv"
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tarpon_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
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

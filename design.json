{
  "top": "tda_top",
  "files": [
    "rtl/tda_pkg.sv",
    "rtl/tda_apb.sv",
    "rtl/tda_bank_engine.sv",
    "rtl/tda_cell_queue.sv",
    "rtl/tda_cfg_cdc.sv",
    "rtl/tda_chan.sv",
    "rtl/tda_chan_lanes.sv",
    "rtl/tda_clock_gate.sv",
    "rtl/tda_copy_cdc.sv",
    "rtl/tda_cordic_pkg.sv",
    "rtl/tda_cordic_sum.sv",
    "rtl/tda_cordic_stage.sv",
    "rtl/tda_cordic_tree.sv",
    "rtl/tda_cordic_scale.sv",
    "rtl/tda_cordic.sv",
    "rtl/tda_correlator.sv",
    "rtl/tda_drain.sv",
    "rtl/tda_drain_point.sv",
    "rtl/tda_enc_queue.sv",
    "rtl/tda_frame_control.sv",
    "rtl/tda_history.sv",
    "rtl/tda_ingress.sv",
    "rtl/tda_lag_matrix.sv",
    "rtl/tda_mac_column.sv",
    "rtl/tda_peak.sv",
    "rtl/tda_pixel_position.sv",
    "rtl/tda_reset_pipe.sv",
    "rtl/tda_reset_sync.sv",
    "rtl/tda_scan_ctrl.sv",
    "rtl/tda_spiral.sv",
    "rtl/tda_splitter.sv",
    "rtl/tda_sram_bank.sv",
    "rtl/tda_sram_hist.sv",
    "rtl/tda_stat_cdc.sv",
    "rtl/tda_status.sv",
    "rtl/tda_sync.sv",
    "rtl/tda_track.sv",
    "rtl/tda_tracker.sv",
    "rtl/tda_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tda_tb",
    "files": [
      "tb/tda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1 +scan_prelude",
      "+test=handshake +seed=1",
      "+test=encoder +seed=1",
      "+test=strips +seed=1",
      "+test=saturation +seed=1",
      "+test=drain +seed=1",
      "+test=flush +seed=1",
      "+test=lags +seed=1",
      "+test=tracker +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=geometry +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tda_reference.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tda_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tda_top/config.tcl",
    "sdc": [
      "constraints/tda_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strips_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lab 5: Systolic Array with im2col for Convolution"
    ]
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}

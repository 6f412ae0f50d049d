{
  "top": "tda_top",
  "files": [
    "build/eco/tree/rtl/tda_pkg.sv",
    "build/eco/tree/rtl/tda_apb.sv",
    "build/eco/tree/rtl/tda_bank_engine.sv",
    "build/eco/tree/rtl/tda_cell_queue.sv",
    "build/eco/tree/rtl/tda_cfg_cdc.sv",
    "build/eco/tree/rtl/tda_chan.sv",
    "build/eco/tree/rtl/tda_chan_lanes.sv",
    "build/eco/tree/rtl/tda_clock_gate.sv",
    "build/eco/tree/rtl/tda_copy_cdc.sv",
    "build/eco/tree/rtl/tda_cordic_pkg.sv",
    "build/eco/tree/rtl/tda_cordic_sum.sv",
    "build/eco/tree/rtl/tda_cordic_stage.sv",
    "build/eco/tree/rtl/tda_cordic_tree.sv",
    "build/eco/tree/rtl/tda_cordic_scale.sv",
    "build/eco/tree/rtl/tda_cordic.sv",
    "build/eco/tree/rtl/tda_correlator.sv",
    "build/eco/tree/rtl/tda_drain.sv",
    "build/eco/tree/rtl/tda_drain_point.sv",
    "build/eco/tree/rtl/tda_enc_queue.sv",
    "build/eco/tree/rtl/tda_frame_control.sv",
    "build/eco/tree/rtl/tda_history.sv",
    "build/eco/tree/rtl/tda_ingress.sv",
    "build/eco/tree/rtl/tda_lag_matrix.sv",
    "build/eco/tree/rtl/tda_mac_column.sv",
    "build/eco/tree/rtl/tda_peak.sv",
    "build/eco/tree/rtl/tda_pixel_position.sv",
    "build/eco/tree/rtl/tda_reset_pipe.sv",
    "build/eco/tree/rtl/tda_reset_sync.sv",
    "build/eco/tree/rtl/tda_scan_ctrl.sv",
    "build/eco/tree/rtl/tda_spiral.sv",
    "build/eco/tree/rtl/tda_splitter.sv",
    "build/eco/tree/rtl/tda_sram_bank.sv",
    "build/eco/tree/rtl/tda_sram_hist.sv",
    "build/eco/tree/rtl/tda_stat_cdc.sv",
    "build/eco/tree/rtl/tda_status.sv",
    "build/eco/tree/rtl/tda_sync.sv",
    "build/eco/tree/rtl/tda_track.sv",
    "build/eco/tree/rtl/tda_tracker.sv",
    "build/eco/tree/rtl/tda_top.sv"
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
      "build/eco/tree/tb/tda_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=../../build/eco/tree/tests/cases/workload +seed=1",
      "+test=../../build/eco/tree/tests/cases/resets +seed=1 +scan_prelude",
      "+test=../../build/eco/tree/tests/cases/handshake +seed=1",
      "+test=../../build/eco/tree/tests/cases/encoder +seed=1",
      "+test=../../build/eco/tree/tests/cases/strips +seed=1",
      "+test=../../build/eco/tree/tests/cases/saturation +seed=1",
      "+test=../../build/eco/tree/tests/cases/drain +seed=1",
      "+test=../../build/eco/tree/tests/cases/flush +seed=1",
      "+test=../../build/eco/tree/tests/cases/lags +seed=1",
      "+test=../../build/eco/tree/tests/cases/tracker +seed=1",
      "+test=../../build/eco/tree/tests/cases/resets +seed=1 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=../../build/eco/tree/tests/cases/geometry +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/tree/doc/interface.rst",
  "model": "build/eco/tree/model/tda_reference.py",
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

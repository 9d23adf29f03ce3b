{
  "top": "olc_top",
  "files": [
    "rtl/olc_pkg.sv",
    "rtl/olc_arbiter.sv",
    "rtl/olc_backend.sv",
    "rtl/olc_capture.sv",
    "rtl/olc_carrier_nco.sv",
    "rtl/olc_chan.sv",
    "rtl/olc_chan_cfg.sv",
    "rtl/olc_chan_regs.sv",
    "rtl/olc_clock_gate.sv",
    "rtl/olc_code_gen.sv",
    "rtl/olc_commit.sv",
    "rtl/olc_dump_mux.sv",
    "rtl/olc_epoch_filter.sv",
    "rtl/olc_frontend.sv",
    "rtl/olc_hist_mem.sv",
    "rtl/olc_history.sv",
    "rtl/olc_lag.sv",
    "rtl/olc_lag_adder.sv",
    "rtl/olc_lag_array.sv",
    "rtl/olc_lag_mem.sv",
    "rtl/olc_lag_row.sv",
    "rtl/olc_model.sv",
    "rtl/olc_model_chan.sv",
    "rtl/olc_out_buffer.sv",
    "rtl/olc_readout.sv",
    "rtl/olc_reset_sync.sv",
    "rtl/olc_ring_node.sv",
    "rtl/olc_rmw.sv",
    "rtl/olc_rotator.sv",
    "rtl/olc_rx_fifo.sv",
    "rtl/olc_sample_pipe.sv",
    "rtl/olc_shadow_word.sv",
    "rtl/olc_slot_ctrl.sv",
    "rtl/olc_slot_table.sv",
    "rtl/olc_strip_stage.sv",
    "rtl/olc_sync.sv",
    "rtl/olc_top.sv",
    "rtl/olc_top_regs.sv",
    "rtl/olc_xfer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "olc_tb",
    "files": [
      "tb/olc_tb_pkg.sv",
      "tb/olc_ring_pkg.sv",
      "tb/olc_ref.sv",
      "tb/olc_ring_bfm.sv",
      "tb/olc_rdo_sink.sv",
      "tb/olc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/replay"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=delays",
      "+test=slots",
      "+test=epochs",
      "+test=ring",
      "+test=commit",
      "+test=backpressure",
      "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/olc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "olc_chan"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/olc_top.cfg.tcl",
    "sdc": [
      "constraints/olc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": 117.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

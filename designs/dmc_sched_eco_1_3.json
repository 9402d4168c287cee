{
  "top": "dmc_sched",
  "files": [
    "build/eco_1_3/src/rtl/dmc_pkg.sv",
    "build/eco_1_3/src/rtl/dmc_age_matrix.sv",
    "build/eco_1_3/src/rtl/dmc_apb_slave.sv",
    "build/eco_1_3/src/rtl/dmc_async_fifo.sv",
    "build/eco_1_3/src/rtl/dmc_bank_occupancy.sv",
    "build/eco_1_3/src/rtl/dmc_bank_state.sv",
    "build/eco_1_3/src/rtl/dmc_channel.sv",
    "build/eco_1_3/src/rtl/dmc_channel_core.sv",
    "build/eco_1_3/src/rtl/dmc_clock_gate.sv",
    "build/eco_1_3/src/rtl/dmc_clock_mux.sv",
    "build/eco_1_3/src/rtl/dmc_clock_reset.sv",
    "build/eco_1_3/src/rtl/dmc_completion_port.sv",
    "build/eco_1_3/src/rtl/dmc_dfi_encoder.sv",
    "build/eco_1_3/src/rtl/dmc_dfs_ctrl.sv",
    "build/eco_1_3/src/rtl/dmc_dp_port.sv",
    "build/eco_1_3/src/rtl/dmc_oldest_select.sv",
    "build/eco_1_3/src/rtl/dmc_picker.sv",
    "build/eco_1_3/src/rtl/dmc_rank_tracker.sv",
    "build/eco_1_3/src/rtl/dmc_reg_bridge.sv",
    "build/eco_1_3/src/rtl/dmc_request_queue.sv",
    "build/eco_1_3/src/rtl/dmc_reset_sync.sv",
    "build/eco_1_3/src/rtl/dmc_sched.sv",
    "build/eco_1_3/src/rtl/dmc_sram_32x46.sv",
    "build/eco_1_3/src/rtl/dmc_sync.sv",
    "build/eco_1_3/src/rtl/dmc_timer.sv",
    "build/eco_1_3/src/rtl/dmc_timing_sets.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "arst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_sched_tb",
    "files": [
      "build/eco_1_3/src/macros/fakeregfile_32x46.v",
      "build/eco_1_3/src/macros/ICGx1_ASAP7_75t_L.v",
      "build/eco_1_3/src/model/dmc_ref_pkg.sv",
      "build/eco_1_3/src/tb/dmc_channel_bench.sv",
      "build/eco_1_3/src/tb/dmc_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=reset_crossing",
      "+test=dfs",
      "+test=ordering",
      "+test=refresh",
      "+test=lowpower",
      "+test=starvation",
      "+test=apb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_1_3/src/model/dmc_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cas_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

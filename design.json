{
  "top": "dmc_sched",
  "files": [
    "rtl/dmc_pkg.sv",
    "rtl/dmc_age_matrix.sv",
    "rtl/dmc_apb_slave.sv",
    "rtl/dmc_async_fifo.sv",
    "rtl/dmc_bank_occupancy.sv",
    "rtl/dmc_bank_state.sv",
    "rtl/dmc_channel.sv",
    "rtl/dmc_channel_core.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_clock_mux.sv",
    "rtl/dmc_clock_reset.sv",
    "rtl/dmc_completion_port.sv",
    "rtl/dmc_dfi_encoder.sv",
    "rtl/dmc_dfs_ctrl.sv",
    "rtl/dmc_dp_port.sv",
    "rtl/dmc_oldest_select.sv",
    "rtl/dmc_picker.sv",
    "rtl/dmc_rank_tracker.sv",
    "rtl/dmc_reg_bridge.sv",
    "rtl/dmc_request_queue.sv",
    "rtl/dmc_reset_sync.sv",
    "rtl/dmc_sched.sv",
    "rtl/dmc_sram_32x46.sv",
    "rtl/dmc_sync.sv",
    "rtl/dmc_timer.sv",
    "rtl/dmc_timing_sets.sv"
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
      "macros/fakeregfile_32x46.v",
      "macros/ICGx1_ASAP7_75t_L.v",
      "model/dmc_ref_pkg.sv",
      "tb/dmc_channel_bench.sv",
      "tb/dmc_sched_tb.sv"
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
  "model": "model/dmc_ref_pkg.sv",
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
{
  "top": "taniwha_dte",
  "files": [
    "rtl/dte_clock_gate.v",
    "rtl/dte_crossbar.v",
    "rtl/dte_fill.v",
    "rtl/dte_lane.v",
    "rtl/dte_lane_lzc.v",
    "rtl/dte_packer.v",
    "rtl/dte_pipe.v",
    "rtl/dte_reg_bridge.v",
    "rtl/dte_regs.v",
    "rtl/dte_reset_sync.v",
    "rtl/dte_result_buffer.v",
    "rtl/dte_rx_aligner.v",
    "rtl/dte_sram_256x64.v",
    "rtl/dte_stage_buffer.v",
    "rtl/dte_sync.v",
    "rtl/dte_walker.v",
    "rtl/dte_walker_fields.v",
    "rtl/dte_walker_issue.v",
    "rtl/dte_walker_prefetch.v",
    "rtl/dte_walker_store.v",
    "rtl/taniwha_dte.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.855,
      "target_ns": 0.855
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "taniwha_dte_tb",
    "files": [
      "tb/dte_tb_axis_check.sv",
      "tb/taniwha_dte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+set=ops",
      "+set=ops +gaps +seed=3",
      "+set=errors +late_rx=100 +gaps +seed=4",
      "+set=fill +fill_rebase +fill_traffic +seed=6",
      "+set=fill +fill_traffic +gaps +seed=5",
      "+set=workload",
      "+set=rates",
      "+set=resets +reset=core",
      "+set=resets +reset=mgmt",
      "+set=resets +reset=both +verilator+rand+reset+2 +verilator+seed+9",
      "+set=resets +reset=sweep",
      "+set=corners +late_rx=40 +busy_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dte_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

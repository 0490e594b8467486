{
  "top": "sdd_top",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_sync.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_gray_counter.sv",
    "rtl/sdd_branch_ref.sv",
    "rtl/sdd_lane_ctrl.sv",
    "rtl/sdd_engine.sv",
    "rtl/sdd_lane.sv",
    "rtl/sdd_lane_if.sv",
    "rtl/sdd_async_fifo.sv",
    "rtl/sdd_write_xbar.sv",
    "rtl/sdd_sram_bank.sv",
    "rtl/sdd_read_xbar.sv",
    "rtl/sdd_frame_seq.sv",
    "rtl/sdd_lane_erase.sv",
    "rtl/sdd_erase_register.sv",
    "rtl/sdd_ring_node.sv",
    "rtl/sdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "lane_clk0",
      "period_ns": 1.0708,
      "target_ns": 1.0708
    },
    {
      "port": "lane_clk1",
      "period_ns": 1.0708,
      "target_ns": 1.0708
    },
    {
      "port": "lane_clk2",
      "period_ns": 1.0708,
      "target_ns": 1.0708
    },
    {
      "port": "lane_clk3",
      "period_ns": 1.0708,
      "target_ns": 1.0708
    },
    {
      "port": "ring_clk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdd_tb",
    "files": [
      "tb/sdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +set=isi",
      "+test=resets +reset=core",
      "+test=resets +reset=lane",
      "+test=resets +reset=ring",
      "+test=resets +reset=rejoin",
      "+test=resets +reset=holdout",
      "+test=frame_errors +part=all",
      "+test=config",
      "+test=review",
      "+test=erase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sdd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdd_top/config.mk",
    "sdc": [
      "constraints/sdd_top_grade2.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

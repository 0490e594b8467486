{
  "top": "sdd_lane",
  "files": [
    "rtl/sdd_pkg.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_branch_ref.sv",
    "rtl/sdd_lane_ctrl.sv",
    "rtl/sdd_engine.sv",
    "rtl/sdd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lane_clk", "period_ns": 1.0708, "target_ns": 1.0708}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sdd_tb",
    "files": [
      "rtl/sdd_sync.sv",
      "rtl/sdd_reset_sync.sv",
      "rtl/sdd_gray_counter.sv",
      "rtl/sdd_lane_if.sv",
      "rtl/sdd_async_fifo.sv",
      "rtl/sdd_write_xbar.sv",
      "rtl/sdd_sram_bank.sv",
      "rtl/sdd_read_xbar.sv",
      "rtl/sdd_frame_seq.sv",
      "rtl/sdd_lane_erase.sv",
      "rtl/sdd_erase_register.sv",
      "rtl/sdd_ring_node.sv",
      "rtl/sdd_top.sv",
      "sim/fakeregfile_128x64.sv",
      "tb/sdd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1fs",
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload +period_ns=0.9411"]
  },
  "spec": "doc/specification.rst",
  "model": "model/sdd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sdd_lane/config.mk", "sdc": ["constraints/sdd_lane_grade2.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

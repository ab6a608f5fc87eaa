{
  "top": "vpu_lane",
  "files": [
    "build/b0/rtl/vpu_lane.v",
    "build/b0/rtl/lane_control.v",
    "build/b0/rtl/lane_regfile.v",
    "build/b0/rtl/lane_bypass.v",
    "build/b0/rtl/lane_alu.v",
    "build/b0/rtl/lane_dot.v",
    "build/b0/rtl/lane_permute_port.v",
    "build/b0/rtl/lane_load_buffer.v",
    "build/b0/rtl/lane_store_fifo.v",
    "build/b0/rtl/rf_sram.v",
    "build/b0/rtl/clock_gate.v",
    "build/b0/rtl/lane_multiplier.v",
    "build/b0/rtl/lane_carry_save.v",
    "build/b0/rtl/lane_narrow.v",
    "build/b0/rtl/lane_round.v"
  ],
  "inc": [
    "build/b0/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vpu_tb",
    "files": [
      "build/b0/rtl/vpu_top.v",
      "build/b0/rtl/vpu_reset.v",
      "build/b0/rtl/vpu_skid.v",
      "build/b0/rtl/vpu_issue.v",
      "build/b0/rtl/vpu_load_queue.v",
      "build/b0/rtl/vpu_store_ctrl.v",
      "build/b0/rtl/vpu_counters.v",
      "build/b0/rtl/vpu_axil.v",
      "build/b0/rtl/vpu_permute.v",
      "build/b0/rtl/vpu_pair_conflict.v",
      "build/b0/rtl/vpu_read_sched.v",
      "build/b0/rtl/permute_crossbar.v",
      "build/b0/rtl/permute_add_tree.v",
      "build/b0/rtl/permute_max_tree.v",
      "build/b0/rtl/permute_compressor.v",
      "build/b0/rtl/permute_prefix_adder.v",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +stepping=B0",
      "+test=bank +stepping=B0",
      "+test=hazard +stepping=B0",
      "+test=alu +stepping=B0",
      "+test=mac +stepping=B0",
      "+test=permute +stepping=B0",
      "+test=loadstore +stepping=B0",
      "+test=axil +stepping=B0",
      "+test=reset_clk +stepping=B0",
      "+test=reset_aclk +stepping=B0",
      "+test=random +seed=1 +stepping=B0",
      "+test=random +seed=2 +stepping=B0"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_lane/config.mk",
    "sdc": [
      "constraints/vpu_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

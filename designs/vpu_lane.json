{
  "top": "vpu_lane",
  "files": [
    "rtl/vpu_lane.v",
    "rtl/lane_control.v",
    "rtl/lane_regfile.v",
    "rtl/lane_bypass.v",
    "rtl/lane_alu.v",
    "rtl/lane_dot.v",
    "rtl/lane_permute_port.v",
    "rtl/lane_load_buffer.v",
    "rtl/lane_store_fifo.v",
    "rtl/rf_sram.v",
    "rtl/clock_gate.v",
    "rtl/lane_multiplier.v",
    "rtl/lane_carry_save.v",
    "rtl/lane_narrow.v",
    "rtl/lane_round.v"
  ],
  "inc": [
    "rtl"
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
      "rtl/vpu_top.v",
      "rtl/vpu_reset.v",
      "rtl/vpu_skid.v",
      "rtl/vpu_issue.v",
      "rtl/vpu_load_queue.v",
      "rtl/vpu_store_ctrl.v",
      "rtl/vpu_counters.v",
      "rtl/vpu_axil.v",
      "rtl/vpu_permute.v",
      "rtl/vpu_pair_conflict.v",
      "rtl/vpu_read_sched.v",
      "rtl/permute_crossbar.v",
      "rtl/permute_add_tree.v",
      "rtl/permute_max_tree.v",
      "rtl/permute_compressor.v",
      "rtl/permute_prefix_adder.v",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bank",
      "+test=hazard",
      "+test=alu",
      "+test=mac",
      "+test=permute",
      "+test=loadstore",
      "+test=axil",
      "+test=reset_clk",
      "+test=reset_aclk",
      "+test=random +seed=1",
      "+test=random +seed=2"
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

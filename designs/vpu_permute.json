{
  "top": "vpu_permute",
  "files": [
    "rtl/vpu_permute.v",
    "rtl/clock_gate.v",
    "rtl/permute_crossbar.v",
    "rtl/permute_add_tree.v",
    "rtl/permute_max_tree.v",
    "rtl/permute_compressor.v",
    "rtl/permute_prefix_adder.v"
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
    "top": "permute_tb",
    "files": [
      "tb/permute_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=reset +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_permute/config.mk",
    "sdc": [
      "constraints/vpu_permute.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
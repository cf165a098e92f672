{
  "top": "ibc_lane",
  "files": [
    "rtl/common/ibc_pkg.sv",
    "rtl/lane/*.sv",
    "rtl/common/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibc_lane_tb",
    "files": [
      "tb/lane/ibc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=ties",
      "+test=lambda",
      "+test=latency",
      "+test=window",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_lane/settings.tcl",
    "sdc": [
      "constraints/ibc_lane.func.sdc",
      "constraints/ibc_lane.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

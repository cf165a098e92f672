{
  "top": "ibc_engine",
  "files": [
    "rtl/common/ibc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/lane/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibc_engine_tb",
    "files": [
      "tb/engine/ibc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=exact",
      "+test=edge+rows+edges",
      "+test=flat+surplus",
      "+test=enables",
      "+test=backpressure +seed=3",
      "+test=resets+flag_resets +seed=5",
      "+test=axi+flag_clear+flag_writes+nopred +seed=7",
      "+test=schedule+flag_rewrite +seed=11",
      "+test=range+wide +seed=14",
      "+test=flag_rows",
      "+test=flag_meet+tall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "ibc_lane",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_engine/settings.tcl",
    "sdc": [
      "constraints/ibc_engine.func.sdc",
      "constraints/ibc_engine.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "brickwork_l1d",
  "files": [
    "build/eco/rtl/clock_gate.v",
    "build/eco/rtl/sram_256x64.v",
    "build/eco/rtl/sram_128x64.v",
    "build/eco/rtl/sram_256x34.v",
    "build/eco/rtl/request_control.v",
    "build/eco/rtl/tag_array.v",
    "build/eco/rtl/data_array.v",
    "build/eco/rtl/read_crossbar.v",
    "build/eco/rtl/miss_tracker.v",
    "build/eco/rtl/l2_port.v",
    "build/eco/rtl/notice_unit.v",
    "build/eco/rtl/region_table.v",
    "build/eco/rtl/acquire_walk.v",
    "build/eco/rtl/register_port.v",
    "build/eco/rtl/brickwork_l1d.v"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brickwork_l1d_tb",
    "files": [
      "build/eco/tb/reference_model.sv",
      "build/eco/tb/l2_model.sv",
      "build/eco/tb/brickwork_l1d_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=stores",
      "+test=notices",
      "+test=acquires",
      "+test=reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2 +sram_random",
      "+test=filter_off",
      "+test=notice_filter_off"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "weymouth",
  "files": [
    "rtl/weymouth_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/l1_ram.sv",
    "rtl/region_*.sv",
    "rtl/region.sv",
    "rtl/top_*.sv",
    "rtl/weymouth.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "weymouth_tb",
    "files": [
      "tb/weymouth_model.sv",
      "tb/weymouth_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=ties",
      "+test=latency",
      "+test=resets",
      "+test=commands",
      "+test=overflow",
      "+test=windows",
      "+test=duplicate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=masks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/weymouth_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "region"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/weymouth_func.sdc",
      "constraints/weymouth_shift.sdc"
    ]
  },
  "goal": {
    "figure": "hits_per_slot_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}

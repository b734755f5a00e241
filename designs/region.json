{
  "top": "region",
  "files": [
    "rtl/weymouth_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/region_*.sv",
    "rtl/region.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "weymouth_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/l1_ram.sv",
      "rtl/top_*.sv",
      "rtl/weymouth.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/weymouth_model.sv",
      "tb/weymouth_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_region1",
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/weymouth_model.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/region.mk",
    "sdc": [
      "constraints/region_func.sdc",
      "constraints/region_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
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

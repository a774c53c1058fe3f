{
  "top": "drr_slab",
  "files": [
    "rtl/drr_pkg.sv",
    "rtl/drr_slab.sv",
    "rtl/slab_ray_in.sv",
    "rtl/slab_sample_gen.sv",
    "rtl/slab_bank.sv",
    "rtl/slab_load.sv",
    "rtl/slab_lerp.sv",
    "rtl/slab_interp.sv",
    "rtl/slab_atten.sv",
    "rtl/slab_accum.sv",
    "rtl/slab_bist.sv",
    "rtl/drr_sram_256x64.sv",
    "rtl/drr_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "drr_slab_tb",
    "files": [
      "tb/drr_slab_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=load",
      "+test=table",
      "+test=march",
      "+test=march +ram_fault=4825",
      "+test=flags",
      "+test=outside",
      "+test=saturate",
      "+test=forward",
      "+test=reset",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slab.mk",
    "sdc": [
      "constraints/drr_slab.func.sdc"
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

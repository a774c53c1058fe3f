{
  "top": "drr_top",
  "files": [
    "rtl/drr_pkg.sv",
    "rtl/drr_top.sv",
    "rtl/drr_axis_rx.sv",
    "rtl/drr_config.sv",
    "rtl/drr_ray_setup.sv",
    "rtl/drr_loader.sv",
    "rtl/drr_spine_stage.sv",
    "rtl/drr_mbist.sv",
    "rtl/drr_path_scale.sv",
    "rtl/drr_result_fifo.sv",
    "rtl/drr_axis_tx.sv",
    "rtl/drr_reset_dist.sv",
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
    "top": "drr_top_tb",
    "files": [
      "tb/drr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=inflight",
      "+test=mbist",
      "+test=faults +ram_fault=48250000842000000000ffff00000001",
      "+test=status_stall",
      "+test=fifo_full",
      "+test=reset",
      "+test=edges",
      "+test=errors",
      "+test=random",
      "+test=steep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "drr_slab",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/drr_top.func.sdc"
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

{
  "top": "rop_slice",
  "files": [
    "rtl/sram_128x64.sv",
    "rtl/slice_banks.sv",
    "rtl/slice_raster.sv",
    "rtl/slice_retire.sv",
    "rtl/slice_hold.sv",
    "rtl/slice_release.sv",
    "rtl/slice_drain.sv",
    "rtl/slice_config.sv",
    "rtl/rop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rop_tb",
    "files": [
      "rtl/sram_64x64.sv",
      "rtl/clock_gate.sv",
      "rtl/sync_reset.sv",
      "rtl/raster_in.sv",
      "rtl/tile_alloc.sv",
      "rtl/retire_in.sv",
      "rtl/overlap_queue.sv",
      "rtl/prim_map.sv",
      "rtl/grant_merge.sv",
      "rtl/config_ring.sv",
      "rtl/clock_ctrl.sv",
      "rtl/rop_top.sv",
      "model/rop_model_pkg.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap +seed=1",
      "+test=limits +seed=2",
      "+test=backpressure +seed=3",
      "+test=slots +seed=4",
      "+test=reset +seed=5",
      "+test=idle +seed=6",
      "+test=latency",
      "+test=directed",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rop_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rop_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

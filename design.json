{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_pkg.sv",
    "rtl/rdoq.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_col_pass.sv",
    "rtl/rdoq_compare.sv",
    "rtl/rdoq_config.sv",
    "rtl/rdoq_context.sv",
    "rtl/rdoq_front.sv",
    "rtl/rdoq_kernel.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_output.sv",
    "rtl/rdoq_quant.sv",
    "rtl/rdoq_rate_xbar.sv",
    "rtl/rdoq_reset_sync.sv",
    "rtl/rdoq_ring.sv",
    "rtl/rdoq_row_pass.sv",
    "rtl/rdoq_sram_buffer.sv",
    "rtl/rdoq_sram_rate.sv",
    "rtl/rdoq_sram_scan.sv",
    "rtl/rdoq_sync.sv",
    "rtl/rdoq_transform.sv",
    "rtl/rdoq_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdoq_tb",
    "files": [
      "model/rdoq_model_pkg.sv",
      "tb/rdoq_tb_pkg.sv",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram7_64x28.v",
      "tb/rdoq_ring_host.sv",
      "tb/rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=types,scan_order,half_steps +seed=3",
      "+test=extremes,admission_follow +seed=4",
      "+test=backpressure,admission_stall +seed=5",
      "+test=reset_core,crossing_core,reset_reads +seed=6",
      "+test=reset_ring,crossing_ring +seed=7",
      "+test=reset_both,crossing_both +seed=8",
      "+test=ring,reset_nested,reset_release +seed=9",
      "+test=stalls +seed=10",
      "+test=mixed,admission_gaps +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rdoq_func.sdc"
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

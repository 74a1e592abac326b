{
  "top": "ats_top",
  "files": [
    "rtl/ats_pkg.sv",
    "rtl/ats_clock_gate.sv",
    "rtl/ats_sram_1r1w.sv",
    "rtl/ats_sram_1rw.sv",
    "rtl/ats_heap_mem.sv",
    "rtl/ats_heap_flops.sv",
    "rtl/ats_heap_stage.sv",
    "rtl/ats_heap.sv",
    "rtl/ats_slice_fifo.sv",
    "rtl/ats_slice.sv",
    "rtl/ats_elig_adder.sv",
    "rtl/ats_elig_sum3.sv",
    "rtl/ats_elig.sv",
    "rtl/ats_ingress.sv",
    "rtl/ats_issue.sv",
    "rtl/ats_output.sv",
    "rtl/ats_response.sv",
    "rtl/ats_top.sv"
  ],
  "inc": [],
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
    "top": "ats_tb",
    "files": [
      "tb/ats_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=group_sched",
      "+test=config_meet",
      "+test=fill_drain",
      "+test=residence",
      "+test=ready_low",
      "+test=no_credit",
      "+test=wrap",
      "+test=reset",
      "+test=shift",
      "+test=random",
      "+test=occupancy"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ats_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "ats_elig",
    "ats_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ats_top/config.mk",
    "sdc": [
      "constraints/ats_top_func.sdc"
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

{
  "top": "hhd_slice",
  "files": [
    "rtl/hhd_pkg.sv",
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_way_ram.sv",
    "rtl/hhd_slice_min_select.sv",
    "rtl/hhd_slice_way.sv",
    "rtl/hhd_slice_queue.sv",
    "rtl/hhd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hhd_slice_tb",
    "files": [
      "tb/hhd_slice_tb_pkg.sv",
      "tb/hhd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=stalls",
      "+test=long_stall",
      "+test=stale_flood",
      "+test=negative_discount",
      "+test=last_key",
      "+test=overrun_regions",
      "+test=bus_and_registers",
      "+test=prefix_lengths"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hhd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hhd_slice/settings.tcl",
    "sdc": [
      "constraints/hhd_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Commutative systolic arrays (thesis), chapter 2.2"
    ]
  }
}

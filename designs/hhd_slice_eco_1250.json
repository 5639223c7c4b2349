{
  "top": "hhd_slice",
  "files": [
    "build/eco/rtl/hhd_pkg.sv",
    "build/eco/rtl/hhd_clock_gate.sv",
    "build/eco/rtl/hhd_way_ram.sv",
    "build/eco/rtl/hhd_slice_min_select.sv",
    "build/eco/rtl/hhd_slice_way.sv",
    "build/eco/rtl/hhd_slice_queue.sv",
    "build/eco/rtl/hhd_slice.sv"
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
      "+test=core_reset +cases=tests/cases/eco",
      "+test=stalls",
      "+test=long_stall",
      "+test=stale_flood",
      "+test=negative_discount",
      "+test=last_key",
      "+test=overrun_regions",
      "+test=bus_and_registers +cases=tests/cases/eco",
      "+test=prefix_lengths",
      "+test=sticky_registers +cases=tests/cases/eco",
      "+test=sticky +cases=tests/cases/eco"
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

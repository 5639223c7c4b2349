{
  "top": "hhd_top",
  "files": [
    "rtl/hhd_pkg.sv",
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_sync.sv",
    "rtl/hhd_reset_sync.sv",
    "rtl/hhd_way_ram.sv",
    "rtl/hhd_slice_min_select.sv",
    "rtl/hhd_slice_way.sv",
    "rtl/hhd_slice_queue.sv",
    "rtl/hhd_slice.sv",
    "rtl/hhd_sp_ram.sv",
    "rtl/hhd_rollup_baseline.sv",
    "rtl/hhd_rollup_buffer.sv",
    "rtl/hhd_rollup_cell.sv",
    "rtl/hhd_rollup_collect.sv",
    "rtl/hhd_rollup_regs.sv",
    "rtl/hhd_rollup_report.sv",
    "rtl/hhd_rollup_result.sv",
    "rtl/hhd_rollup_sequencer.sv",
    "rtl/hhd_rollup.sv",
    "rtl/hhd_top_bus_stage.sv",
    "rtl/hhd_top_key.sv",
    "rtl/hhd_top_regbus.sv",
    "rtl/hhd_top_report.sv",
    "rtl/hhd_top_ring.sv",
    "rtl/hhd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
  "bench": {
    "top": "hhd_tb",
    "files": [
      "tb/hhd_tb_pkg.sv",
      "tb/hhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=reset_in_flight",
      "+test=ring_reset",
      "+test=stalls",
      "+test=long_stall",
      "+test=stale_flood",
      "+test=negative_discount",
      "+test=last_key",
      "+test=overrun_regions",
      "+test=bus_and_registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hhd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "hhd_slice",
    "hhd_rollup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/hhd_top.func.sdc"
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
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}

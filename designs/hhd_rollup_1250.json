{
  "top": "hhd_rollup",
  "files": [
    "rtl/hhd_pkg.sv",
    "rtl/hhd_clock_gate.sv",
    "rtl/hhd_sp_ram.sv",
    "rtl/hhd_rollup_baseline.sv",
    "rtl/hhd_rollup_buffer.sv",
    "rtl/hhd_rollup_cell.sv",
    "rtl/hhd_rollup_collect.sv",
    "rtl/hhd_rollup_regs.sv",
    "rtl/hhd_rollup_report.sv",
    "rtl/hhd_rollup_result.sv",
    "rtl/hhd_rollup_sequencer.sv",
    "rtl/hhd_rollup.sv"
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
    "top": "hhd_rollup_tb",
    "files": [
      "tb/hhd_rollup_tb_pkg.sv",
      "tb/hhd_rollup_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=counts",
      "+test=sums",
      "+test=baseline",
      "+test=regions",
      "+test=markers",
      "+test=copies",
      "+test=credits",
      "+test=resets",
      "+test=drain",
      "+test=burst_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hhd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hhd_rollup/settings.tcl",
    "sdc": [
      "constraints/hhd_rollup.func.sdc"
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

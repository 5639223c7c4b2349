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
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hhd_tb",
    "files": [
      "build/eco/rtl/hhd_sync.sv",
      "build/eco/rtl/hhd_reset_sync.sv",
      "build/eco/rtl/hhd_sp_ram.sv",
      "build/eco/rtl/hhd_rollup_baseline.sv",
      "build/eco/rtl/hhd_rollup_buffer.sv",
      "build/eco/rtl/hhd_rollup_cell.sv",
      "build/eco/rtl/hhd_rollup_collect.sv",
      "build/eco/rtl/hhd_rollup_regs.sv",
      "build/eco/rtl/hhd_rollup_report.sv",
      "build/eco/rtl/hhd_rollup_result.sv",
      "build/eco/rtl/hhd_rollup_sequencer.sv",
      "build/eco/rtl/hhd_rollup.sv",
      "build/eco/rtl/hhd_top_bus_stage.sv",
      "build/eco/rtl/hhd_top_key.sv",
      "build/eco/rtl/hhd_top_regbus.sv",
      "build/eco/rtl/hhd_top_report.sv",
      "build/eco/rtl/hhd_top_ring.sv",
      "build/eco/rtl/hhd_top.sv",
      "build/eco/tb/hhd_tb_pkg.sv",
      "build/eco/tb/hhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=core_reset +cases=tests/cases/eco",
      "+test=ring_reset +cases=tests/cases/eco",
      "+test=stalls +cases=tests/cases/eco",
      "+test=long_stall +cases=tests/cases/eco",
      "+test=stale_flood +cases=tests/cases/eco",
      "+test=negative_discount +cases=tests/cases/eco",
      "+test=last_key +cases=tests/cases/eco",
      "+test=overrun_regions +cases=tests/cases/eco",
      "+test=bus_and_registers +cases=tests/cases/eco",
      "+test=sticky_registers +cases=tests/cases/eco"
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

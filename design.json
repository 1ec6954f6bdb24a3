{
  "top": "bragg",
  "files": [
    "rtl/bragg_sram_1024x32.sv",
    "rtl/bragg_sram_256x32.sv",
    "rtl/bragg_sram_512x64.sv",
    "rtl/bragg_clock_gate.sv",
    "rtl/bragg_reset_sync.sv",
    "rtl/bragg_ingest_registers.sv",
    "rtl/bragg_ingest_window.sv",
    "rtl/bragg_ingest.sv",
    "rtl/bragg_fft_datapath.sv",
    "rtl/bragg_fft.sv",
    "rtl/bragg_search.sv",
    "rtl/bragg_solver_cordic.sv",
    "rtl/bragg_solver_mac.sv",
    "rtl/revision_b/bragg_solver_scan.sv",
    "rtl/revision_b/bragg_solver.sv",
    "rtl/bragg_control.sv",
    "rtl/bragg_output.sv",
    "rtl/bragg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bragg_tb",
    "files": [
      "tb/bragg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/revision_b"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/revision_b/",
      "+test=configuration +cases=tests/cases/revision_b/",
      "+test=range +cases=tests/cases/revision_b/",
      "+test=between +cases=tests/cases/revision_b/",
      "+test=reset +cases=tests/cases/revision_b/",
      "+test=framing +cases=tests/cases/revision_b/",
      "+test=lines +cases=tests/cases/revision_b/",
      "+test=plateaus +cases=tests/cases/revision_b/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bragg/top.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bragg.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

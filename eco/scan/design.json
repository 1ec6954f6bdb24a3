{
  "top": "bragg",
  "files": [
    "build/scan/src/rtl/bragg_sram_1024x32.sv",
    "build/scan/src/rtl/bragg_sram_256x32.sv",
    "build/scan/src/rtl/bragg_sram_512x64.sv",
    "build/scan/src/rtl/bragg_clock_gate.sv",
    "build/scan/src/rtl/bragg_reset_sync.sv",
    "build/scan/src/rtl/bragg_ingest_registers.sv",
    "build/scan/src/rtl/bragg_ingest_window.sv",
    "build/scan/src/rtl/bragg_ingest.sv",
    "build/scan/src/rtl/bragg_fft_datapath.sv",
    "build/scan/src/rtl/bragg_fft.sv",
    "build/scan/src/rtl/bragg_search.sv",
    "build/scan/src/rtl/bragg_solver_cordic.sv",
    "build/scan/src/rtl/bragg_solver_mac.sv",
    "build/scan/src/rtl/bragg_solver_scan.sv",
    "build/scan/src/rtl/bragg_solver.sv",
    "build/scan/src/rtl/bragg_control.sv",
    "build/scan/src/rtl/bragg_output.sv",
    "build/scan/src/rtl/bragg.sv"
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
      "build/scan/src/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/scan/src/tests/cases/",
      "+test=configuration +cases=build/scan/src/tests/cases/",
      "+test=range +cases=build/scan/src/tests/cases/",
      "+test=between +cases=build/scan/src/tests/cases/",
      "+test=reset +cases=build/scan/src/tests/cases/",
      "+test=framing +cases=build/scan/src/tests/cases/",
      "+test=lines +cases=build/scan/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/scan/src/model/bragg/top.py",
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

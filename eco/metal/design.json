{
  "top": "bragg",
  "files": [
    "rtl/bragg_sram_1024x32.sv",
    "rtl/bragg_sram_256x32.sv",
    "rtl/bragg_sram_512x64.sv",
    "rtl/bragg_clock_gate.sv",
    "rtl/bragg_reset_sync.sv",
    "build/metal/rtl/bragg_ingest_registers.sv",
    "rtl/bragg_ingest_window.sv",
    "build/metal/rtl/bragg_ingest.sv",
    "rtl/bragg_fft_datapath.sv",
    "rtl/revision_d/bragg_fft.sv",
    "rtl/revision_d/bragg_search.sv",
    "rtl/bragg_solver_cordic.sv",
    "rtl/revision_c/bragg_solver_mac.sv",
    "rtl/revision_b/bragg_solver_scan.sv",
    "rtl/revision_c/bragg_solver.sv",
    "rtl/revision_d/bragg_control.sv",
    "rtl/bragg_output.sv",
    "rtl/revision_d/bragg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.87784,
      "target_ns": 8.87784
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
      "build/metal/tb/bragg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/cases/revision_b"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=configuration +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=range +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=between +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=reset +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=framing +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=lines +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=plateaus +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=clearing +cases=build/metal/cases/revision_b/ +period_ns=8.87784",
      "+test=clear_on_read +cases=build/metal/cases/revision_b/ +period_ns=8.87784"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/model/bragg/top.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/revision_f/config.mk",
    "sdc": [
      "constraints/revision_d/bragg.sdc",
      "constraints/revision_e/layout_ports.sdc"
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

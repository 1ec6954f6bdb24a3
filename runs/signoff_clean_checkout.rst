Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit bb7b23c, with ``build/`` a link to an empty folder. It synthesized the RTL, ran the layout flow to GDS (with the scan chains ending away from the memory capture registers, runs record "Scan chain ends and unknown scan outputs"), passed the floorplan and scan target check, the scan shift through all 8 chains of 633 flip-flops, the four-state check of the final netlist and the hand-off views, and then ran the whole sign-off at 6 cores. The run took 34 minutes, of which the sign-off command took 30 and its DRC 10. The figures went into ``runs/signoff.csv``.

The sign-off report ends::

    PASS settings: FLOORPLAN_UTILIZATION = 0.53 (target 0.53)
    PASS settings: FLOORPLAN_ASPECT = 1.6 (target 1.6)
    PASS settings: MIN_ROUTING_LAYER = Metal2 (target Metal2)
    PASS settings: MAX_ROUTING_LAYER = Metal5 (target Metal5)
    PASS settings: SCAN_CHAINS = 8 (target 8)
    PASS settings: SCAN_FLOP = sg13g2_sdfrbpq_1 (target sg13g2_sdfrbpq_1)
    PASS settings: MACRO_CHANNEL_MIN = 40.0 um (at least 40.0)
    PASS outline: die 2370.72 x 1481.76 um, aspect 1.59994 (target 1.6)
    PASS utilization: core 2346.72 x 1459.08 um, synthesized cells 597121 um2 and macros 1220549 um2 fill 0.5309 (target 0.53)
    PASS utilization: placed cells 707298 um2 fill 0.341 of the free rows (at most PLACE_DENSITY 0.55)
    PASS macros: u_spec0.u_macro is a RM_IHPSG13_1P_1024x32_c2_bm_bist, FIXED
    PASS orientation: u_spec0.u_macro in north row is N (target N)
    PASS macros: u_spec1.u_macro is a RM_IHPSG13_1P_1024x32_c2_bm_bist, FIXED
    PASS orientation: u_spec1.u_macro in north row is N (target N)
    PASS macros: u_spec2.u_macro is a RM_IHPSG13_1P_1024x32_c2_bm_bist, FIXED
    PASS orientation: u_spec2.u_macro in north row is N (target N)
    PASS macros: u_hold2.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, FIXED
    PASS orientation: u_hold2.u_macro in north row is N (target N)
    PASS macros: u_cos.u_macro is a RM_IHPSG13_1P_256x32_c2_bm_bist, FIXED
    PASS orientation: u_cos.u_macro in middle row is FS (target FS)
    PASS macros: u_hold0.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, FIXED
    PASS orientation: u_hold0.u_macro in middle row is FS (target FS)
    PASS macros: u_hold1.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, FIXED
    PASS orientation: u_hold1.u_macro in middle row is FS (target FS)
    PASS macros: u_pat0.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, FIXED
    PASS orientation: u_pat0.u_macro in south row is FS (target FS)
    PASS macros: u_pat1.u_macro is a RM_IHPSG13_1P_512x64_c2_bm_bist, FIXED
    PASS orientation: u_pat1.u_macro in south row is FS (target FS)
    PASS macros: 9 macros in the design
    PASS macros: u_spec0 lies inside the core
    PASS macros: u_spec1 lies inside the core
    PASS macros: u_spec2 lies inside the core
    PASS macros: u_hold2 lies inside the core
    PASS macros: u_cos lies inside the core
    PASS macros: u_hold0 lies inside the core
    PASS macros: u_hold1 lies inside the core
    PASS macros: u_pat0 lies inside the core
    PASS macros: u_pat1 lies inside the core
    PASS macros: u_spec0 is flush with the west core edge (0.00 um)
    PASS macros: u_hold2 is flush with the east core edge (-0.00 um)
    PASS macros: u_cos is flush with the west core edge (0.00 um)
    PASS macros: u_hold1 is flush with the east core edge (-0.00 um)
    PASS macros: u_pat1 is flush with the east core edge (-0.00 um)
    PASS macros: u_spec0 is flush with the north core edge
    PASS macros: u_spec1 is flush with the north core edge
    PASS macros: u_spec2 is flush with the north core edge
    PASS macros: u_hold2 is flush with the north core edge
    PASS macros: u_pat0 is flush with the south core edge
    PASS macros: u_pat1 is flush with the south core edge
    PASS keep-out: north row gap u_spec0 to u_spec1 is 103.68 um
    PASS keep-out: north row gap u_spec1 to u_spec2 is 103.68 um
    PASS keep-out: north row gap u_spec2 to u_hold2 is 104.96 um
    PASS keep-out: middle row gap u_cos to u_hold0 is 180.48 um
    PASS keep-out: middle row gap u_hold0 to u_hold1 is 180.64 um
    PASS keep-out: south row gap u_pat0 to u_pat1 is 103.84 um
    PASS macros: band A 404.42 um and band B 335.52 um tall
    PASS keep-out: 0 cells within the 10.0 um macro halos
    PASS keep-out: channel u_spec0 to u_spec1 holds 0 cells other than repeaters
    PASS keep-out: channel u_spec1 to u_spec2 holds 0 cells other than repeaters
    PASS keep-out: channel u_spec2 to u_hold2 holds 0 cells other than repeaters
    PASS keep-out: channel u_cos to u_hold0 holds 0 cells other than repeaters
    PASS keep-out: channel u_hold0 to u_hold1 holds 0 cells other than repeaters
    PASS keep-out: channel u_pat0 to u_pat1 holds 0 cells other than repeaters
    PASS pins: 111 west and 73 east ports of 184 checked
    PASS layers: signal wiring on no layer yet
    PASS layers: supply wiring on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
    PASS layers: supply pins on ['TopMetal1']
    PASS layers: nothing on TopMetal2 (none found)
    PASS scan: 5064 scan flops, 2 plain flops of which 2 in the reset synchronizer
    PASS scan: no reset synchronizer flop is scanned
    PASS scan: 0 scan flops of another kind
    PASS scan: scan_en reaches 5064 of 5064 scan enables through buffers and inverter pairs
    PASS scan: chain 0 of 633 flops ends on scan_out[0]
    PASS scan: chain 0 ends on g_solver[0].u_solver.u_mac.product2[26]$_DFF_PP0_, which has 2 other loads
    PASS scan: chain 1 of 633 flops ends on scan_out[1]
    PASS scan: chain 1 ends on g_solver[0].u_solver.u_mac.a2_in[20]$_DFF_PP0_, which has 26 other loads
    PASS scan: chain 2 of 633 flops ends on scan_out[2]
    PASS scan: chain 2 ends on g_solver[0].u_solver.u_mac.product2[12]$_DFF_PP0_, which has 2 other loads
    PASS scan: chain 3 of 633 flops ends on scan_out[3]
    PASS scan: chain 3 ends on g_solver[0].u_solver.u_mac.b2_in[10]$_DFF_PP0_, which has 3 other loads
    PASS scan: chain 4 of 633 flops ends on scan_out[4]
    PASS scan: chain 4 ends on g_solver[0].u_solver.u_mac.b2_in[16]$_DFF_PP0_, which has 3 other loads
    PASS scan: chain 5 of 633 flops ends on scan_out[5]
    PASS scan: chain 5 ends on g_solver[1].u_solver.u_mac.a2_in[16]$_DFF_PP0_, which has 26 other loads
    PASS scan: chain 6 of 633 flops ends on scan_out[6]
    PASS scan: chain 6 ends on g_solver[1].u_solver.u_mac.product2[22]$_DFF_PP0_, which has 2 other loads
    PASS scan: chain 7 of 633 flops ends on scan_out[7]
    PASS scan: chain 7 ends on u_pat1.addr_q[8]$_DFF_PP0_, which has 1 other loads
    PASS scan: chains hold 5064 of 5064 scan flops
    PASS scan: chain lengths 633 to 633
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        10 of 10 items passed, 21 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    3 of 3 items passed, 94 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  exceptions   3 of 3 items passed, 443 s
    PASS  clocks       10 of 10 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 444 s
    PASS  sdc          20 of 20 items passed, 445 s
    PASS  routing      6 of 6 items passed, 460 s
    PASS  power        3 of 3 items passed, 593 s
    PASS  macros       15 of 15 items passed, 666 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  lvs          12 of 12 items passed, 701 s
    PASS  gatesim      14 of 14 items passed, 711 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  rtl          7 of 7 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1807 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: bench_range_cell_cycles=6.3743e+05 synth_cells=42436 die_area_um2=3.5128e+06 core_area_um2=3.4241e+06 cell_area_um2=7.235e+05 wire_length_um=3.3189e+06 power_mw=17.225 period_ns=9.7656 setup_slack_ns=0.56865 hold_slack_ns=0.071224 timed_endpoints=31670 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS bragg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ================  =========================================
Figure                             Value                 Note
=====================================  ================  =========================================
Setup WNS (ns)                     +0.569                func, slow corner; shift +18.7
Hold WNS (ns)                      +0.071                func and shift, fast corner; +0.316 at slow
Clock latency, skew (ns)           1.81, 0.113           slow corner
Port skew (ns)                     0.073
Clock slew (ps)                    53                    typical corner, limit 150
Power (mW)                         17.2                  workload, typical corner; clock 4.5
Static IR drop                     0.052%                0.62 mV, specification's limit 3%
Placed cells                       48,621                utilization 56.8%
Wire length (um)                   3,318,869             Metal2 to Metal5 only
Coverage, lines and branches       99.8%, 99.4%
Mutants caught                     29 of 30, 18 of 20
=====================================  ================  =========================================

The three mutant survivors of this run were test_mode     stuck at 0 in the reset synchronizer, and the FFT clock enable and the ingest's busy term stuck at 1. The first is caught since the configuration run checks a reset in test mode. The two enables only keep a clock running longer, which no port shows.

Runs
====

One row for each run of the layout flow that decided something. Slack figures are at the slow corner (setup) and the fast corner (hold) unless the record says otherwise, in ns. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow (tracks)
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - Middle row, old spacing, seed 1
     - global route
     - +0.32
     - 0
     - -0.68 (ideal clocks)
     - 3,957
     - not run
     - 42,329
     - 595,914
     - placement_middle_row
   * - Middle row, equal split, seed 1
     - global route
     - +0.84
     - 0
     - -0.70 (ideal clocks)
     - 380
     - not run
     - 42,329
     - 595,914
     - placement_middle_row
   * - Clock tree, SRAM pins on the gate outputs
     - clock tree, before repair
     - -0.03
     - not read
     - -1.83
     - not run
     - not run
     - 41,981 synthesized
     - not read
     - clock_tree_sram_lead
   * - Clock tree, gate copies for the SRAMs
     - clock tree, after repair
     - +0.57
     - 0
     - +0.10
     - not run
     - not run
     - 41,981 synthesized
     - not read
     - clock_tree_sram_lead
   * - Global route, placement's adjustments
     - global route
     - +0.63
     - 0
     - +0.10
     - 12 (adjusted capacity)
     - not run
     - 41,981 synthesized
     - not read
     - global_route_west_pins
   * - Global route, Metal2 0.55
     - global route
     - +0.62
     - 0
     - not read
     - 2 (adjusted capacity)
     - not run
     - 41,981 synthesized
     - not read
     - global_route_west_pins
   * - Global route, Metal2 0.5 and Metal3 0.45
     - sign-off, coverage and record failed
     - +0.82
     - 0
     - +0.077
     - 6 (adjusted capacity)
     - 0
     - 48,053 in the netlist
     - 712,500
     - first_signoff
   * - Netlist of 42,436 cells, same settings
     - sign-off, passed
     - +0.52
     - 0
     - +0.073
     - 10 (adjusted capacity)
     - 0
     - 48,643 placed
     - 722,432
     - first_signoff
   * - Scan chains ended away from memory capture registers, clean checkout of bb7b23c
     - sign-off, passed
     - +0.569
     - 0
     - +0.071
     - 10 (adjusted capacity)
     - 0
     - 48,621 placed
     - 723,503
     - scan_chain_end, signoff_clean_checkout
   * - Coupling what-if on that database (nominal RC)
     - what-if timing
     - +0.396 (from +0.422)
     - 0
     - -0.003 (unchanged)
     - not run
     - not run
     - 48,576 standard cells
     - not read
     - eco_whatif
   * - Kit-update ECO on that database, updated rules, nominal RC at every corner
     - sign-off, frozen and record failed
     - +0.572
     - 0
     - +0.076
     - not read
     - 0
     - 49,011 placed
     - 726,333
     - eco_kit_update
   * - Committed scripts again from the freeze netlist, three threads
     - final netlist
     - +0.387 (flow)
     - not read
     - not read
     - not read
     - 0 (router)
     - 48,576 standard cells, the signed-off netlist
     - 723,939 (slow Liberty)
     - tie_cells
   * - Stitching that removes the unloaded tie cells, same netlist
     - final netlist
     - +0.681 (flow)
     - not read
     - not read
     - not read
     - 0 (router)
     - 49,983 standard cells
     - 732,069 (slow Liberty)
     - tie_cells
   * - Core Metal5 straps over rails of their own net
     - grid, stopped (PDN-0179)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - not reached
     - grid_metal5_gaps
   * - Core Metal5 straps in the gaps between rails
     - final netlist
     - +0.69 (flow)
     - not read
     - not read
     - 5 tracks on 4 edges after repair
     - 0 (router)
     - 49,837
     - not read
     - grid_metal5_gaps
   * - Straps, ingest held to band A
     - global route, failed
     - not read
     - not read
     - not read
     - 15% of the die over capacity
     - not run
     - not reached
     - not reached
     - grid_metal5_gaps
   * - Straps, both edge strips blocked, mouths thinned
     - final netlist
     - not read
     - not read
     - not read
     - 8 tracks on 8 edges after repair
     - 0 (router)
     - not read
     - not read
     - grid_metal5_gaps
   * - Straps, west strip blocked, mouths thinned (kept)
     - sign-off layout checks
     - +0.393
     - 0
     - +0.069
     - 4 tracks on 4 edges after repair
     - 0
     - 48,476
     - 719,330
     - grid_metal5_gaps
   * - Kit-update ECO rebuilt on the signed-off frozen database, updated rules with the fringe part, corner RC
     - sign-off, record failed
     - +0.567
     - 0
     - +0.071
     - not read
     - 0
     - 49,011 placed
     - 726,333
     - eco_corner_rc
   * - make signoff from a clean checkout of 5c91a67, frozen database
     - sign-off, SIGNOFF PASS
     - +0.392
     - 0
     - +0.064
     - 3 tracks on 3 edges after repair
     - 0
     - 49,393 placed
     - 727,128
     - signoff_closure
   * - make signoff from a clean checkout of 5c91a67, ECO database
     - sign-off, SIGNOFF PASS
     - +0.280
     - 0
     - +0.069
     - not routed again globally
     - 0
     - 49,790 placed
     - 729,995
     - signoff_closure
   * - Liberty what-if, frozen database of bb7b23c, cells of revision 0.1.4 on sign-off's parasitics
     - what-if timing
     - +0.274 (from +0.569)
     - 0
     - -0.006 (from +0.071)
     - not run
     - not run
     - 48,621 placed
     - not read
     - liberty_revision
   * - Liberty what-if, frozen database of dce41b8, revision 0.1.4
     - what-if timing
     - -0.033 (from +0.392)
     - -0.042
     - -0.053 (from +0.064)
     - not run
     - not run
     - 49,393 placed
     - not read
     - liberty_revision
   * - Liberty what-if, ECO database of dce41b8, revision 0.1.4
     - what-if timing
     - -0.145 (from +0.280)
     - -0.303
     - -0.049 (from +0.069)
     - not run
     - not run
     - 49,790 placed
     - not read
     - liberty_revision
   * - Bearing scan revision, patched RTL synthesized for the size gate
     - synthesis
     - +0.15 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 46,513 synthesized (+4,077)
     - not read
     - bearing_scan_revision
   * - Release 1.1, fresh clone of 7d6958a, both databases
     - sign-off
     - +0.392, +0.280
     - 0
     - +0.064, +0.069
     - as release 1.0
     - 0
     - 49,393 and 49,790 placed
     - not read
     - release_1_1
   * - ECO database signed off with the cell Liberty 0.1.4, before the repair stage
     - sign-off timing
     - -0.145
     - -0.303
     - -0.049
     - not read
     - not run
     - 49,790 placed
     - not read
     - eco_liberty_closure
   * - ECO with the Liberty repair stage, working copy
     - sign-off
     - +0.044
     - 0
     - +0.026
     - not read
     - 0
     - 49,807 placed
     - 730,170
     - eco_liberty_closure
   * - Hand-off views at each database's revision, model margin traced
     - hand-off views
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - handoff_model_margin
   * - Release 1.2, fresh clone of c223eef
     - sign-off, both databases
     - +0.392 and +0.044
     - 0
     - +0.064 and +0.026
     - not read
     - 0
     - 49,393 and 49,807 placed
     - not read
     - release_1_2
   * - Revision B, released settings, no region
     - placement
     - +0.62 (placed, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 53,521 placed
     - not read
     - revision_b_placement
   * - Revision B, band B region, density 0.65
     - sign-off timing
     - -1.113
     - -9.869
     - met
     - 2,253 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_placement
   * - Revision B, second incremental placement
     - sign-off timing
     - -0.332
     - -1.595
     - met
     - 647 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_closure
   * - Revision B, repair margin 0.4 ns
     - sign-off timing
     - -0.036
     - -0.036
     - met
     - 108 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_closure
   * - Revision B, closure stage on the routed database
     - sign-off timing
     - +0.114
     - 0
     - +0.072
     - 108 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_closure
   * - Revision B, FFT region (taken out)
     - closure stage
     - -1.672 before closure
     - -8.015
     - +0.040
     - 4,708 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_placement
   * - Revision B, input hold target -0.25 ns, ports kept (80cf130)
     - sign-off timing
     - +0.184
     - 0
     - +0.068
     - 756 (adjusted)
     - 0
     - not read
     - not read
     - revision_b_dropin
   * - Release 2.0, fresh clone of 18f642a
     - sign-off, three databases
     - +0.392, +0.044 and +0.184
     - 0
     - +0.064, +0.026 and +0.068
     - not read
     - 0
     - 49,393, 49,807 and 55,796 placed
     - not read
     - release_2_0
   * - Revision C, phase gates beside the solver's gate
     - recovery stage
     - +0.135 before closure
     - 0
     - +0.216
     - not read
     - not run
     - not read
     - not read
     - revision_c_closure
   * - Revision C, repair margin 0.4 ns, no recovery
     - sign-off power
     - +0.411
     - 0
     - +0.066
     - 1,911 (adjusted)
     - 0
     - 54,096 routed
     - not read
     - revision_c_power
   * - Revision C, margin 0.08 ns, closure 0.05 ns, recovery (e3d64d1)
     - sign-off
     - +0.052
     - 0
     - +0.048
     - 227 (adjusted)
     - 0
     - 55,441 placed
     - 2,013,267
     - revision_c_closure
   * - Release 3.0, fresh clone of 93c9850
     - sign-off, four databases
     - +0.392, +0.044, +0.184 and +0.052
     - 0
     - +0.064, +0.026, +0.068 and +0.048
     - not read
     - 0
     - 49,393, 49,807, 55,796 and 55,441 placed
     - not read
     - release_3_0
   * - Revision C, repair margin 0.4 ns, closure 0.05 ns, no recovery, fresh clone of 1bbc859
     - sign-off power and slack
     - +0.411
     - 0
     - +0.066
     - not read
     - 0 (router)
     - 54,096 placed
     - 2,010,215
     - revision_c_layouts
   * - Revision C, as above with the floorplan's repair at 0.08 ns
     - sign-off power and slack
     - +0.316
     - 0
     - +0.029
     - 211 (adjusted)
     - 0 (router)
     - 55,790 placed
     - 2,025,658
     - revision_c_layouts
   * - Revision D trial: revision C's RTL at 8.87784 ns, west hold target 0 ns
     - clock tree and hold repair
     - -0.263 (ready path, estimate)
     - -0.263
     - -0.089 (estimate)
     - not run
     - not run
     - not read
     - not read
     - revision_d_trial
   * - Revision D trial, revision C's west hold target of -0.25 ns
     - clock tree and hold repair
     - -0.170 (ready path, estimate)
     - -0.170
     - -0.080 (estimate)
     - not run
     - not run
     - not read
     - not read
     - revision_d_trial
   * - Revision D, record count in the search unit, margin 0.08 ns
     - sign-off slack and power
     - +0.023
     - 0
     - +0.060
     - not read
     - 0 (router)
     - 56,287
     - not read
     - revision_d_closure
   * - Revision D, record count in the search unit, margin 0.4 ns
     - sign-off slack and power
     - -0.006
     - -0.009
     - +0.029
     - not read
     - 0 (router)
     - 56,800
     - not read
     - revision_d_closure
   * - Revision D, FFT mode decodes added, margin 0.08 ns
     - sign-off slack and power
     - +0.074
     - 0
     - +0.033
     - not read
     - 0 (router)
     - 55,456
     - not read
     - revision_d_closure
   * - Revision D, FFT mode decodes added, margin 0.4 ns, before closure
     - sign-off slack and power
     - +0.144
     - 0
     - +0.073
     - not read
     - 0 (router)
     - 57,463
     - not read
     - revision_d_closure
   * - Revision D, ``scan_en`` behind an inverter pair
     - sign-off slack and power
     - -0.049
     - -0.083
     - +0.054
     - not read
     - 0 (router)
     - 55,989
     - not read
     - revision_d_closure
   * - Revision D, ready ports from the mean as a number in layout (cdaef6a)
     - sign-off
     - +0.075
     - 0
     - +0.039
     - 1,801 (adjusted)
     - 0
     - 56,365
     - not read
     - revision_d_closure
   * - Release 4.0, fresh clone of 42796e9
     - sign-off, five databases
     - +0.392, +0.044, +0.184, +0.052 and +0.075
     - 0
     - +0.064, +0.026, +0.068, +0.048 and +0.039
     - not read
     - 0
     - 49,393, 49,807, 55,796, 55,441 and 56,387 placed
     - not read
     - release_4_0
   * - Revision E, bands filled alike (run 1)
     - global route, placed
     - not read
     - not read
     - not read
     - 18,688 (adjusted, placed)
     - not run
     - not read
     - not read
     - revision_e_trial
   * - Revision E, 6 rows to band A (run 2)
     - global route
     - +0.187 (flow)
     - not read
     - not read
     - 8,166 (adjusted)
     - not run
     - not read
     - not read
     - revision_e_trial
   * - Revision E, 6 rows, density 0.58 (run 3)
     - global route
     - -0.596 (flow)
     - not read
     - not read
     - 10,485 (adjusted)
     - not run
     - not read
     - not read
     - revision_e_trial
   * - Revision E, 10 rows (run A)
     - global route
     - +0.199 (flow)
     - not read
     - not read
     - 7,245 (adjusted)
     - not run
     - not read
     - not read
     - revision_e_trial
   * - Revision E, 14 rows, margin 0.08 ns (run C)
     - sign-off
     - +0.050
     - 0
     - +0.038
     - 5,791 (adjusted)
     - 0
     - 57,149
     - 819,730
     - revision_e_trial, revision_e_closure
   * - Revision E, 20 rows (run F)
     - global route
     - +0.009 (flow)
     - not read
     - not read
     - 4,910 (adjusted)
     - not run
     - not read
     - not read
     - revision_e_trial
   * - Revision E, 10 rows, margin 0.08 ns (P1)
     - sign-off slack and power
     - +0.067
     - 0
     - +0.038
     - 7,139 (adjusted)
     - 0 (router)
     - not read
     - not read
     - revision_e_closure
   * - Revision E, 14 rows, margin 0 (P2)
     - closure stopped
     - not read
     - not read
     - not read
     - not read
     - 0 (router)
     - not read
     - not read
     - revision_e_closure
   * - Revision E, 10 rows, margin 0 (P3)
     - sign-off slack and power
     - +0.059
     - 0
     - +0.035
     - 9,702 (adjusted)
     - 0 (router)
     - not read
     - not read
     - revision_e_closure
   * - Revision E, revision C's FFT region, 14 rows (X1)
     - closure stopped
     - -1.553 (extracted, before closure)
     - -39.2
     - not read
     - 1,951 (adjusted)
     - 0 (router)
     - not read
     - not read
     - revision_e_closure
   * - Revision E, record run, clean checkout of b4fc721
     - sign-off
     - +0.059
     - 0
     - +0.035
     - 9,702 (adjusted)
     - 0
     - 55,760
     - 803,625
     - revision_e_closure
   * - Release 5.0, fresh clone of d2adc94
     - sign-off, six databases
     - +0.392, +0.044, +0.184, +0.052, +0.075 and +0.059
     - 0
     - +0.064, +0.026, +0.068, +0.048, +0.039 and +0.035
     - not read
     - 0
     - 49,393, 49,807, 55,796, 55,441, 56,387 and 55,760 placed
     - not read
     - release_5_0
   * - Revision F, spare gates as tree sinks, revision E's bands
     - closure (failed to legalize)
     - -0.829 (first routed, sign-off)
     - -7.099
     - -0.013
     - 5,726 (adjusted)
     - 0
     - not read
     - not read
     - revision_f_spares, revision_f_closure
   * - Revision F, spare gates as tree sinks, 14 rows in band A
     - sign-off (energy missed)
     - +0.128
     - 0
     - +0.042
     - 3,173 (adjusted)
     - 0
     - 57,313
     - 827,611
     - revision_f_grid, revision_f_closure
   * - Revision F, 14 rows and a 55% window under SPEC2
     - global route
     - +0.197 (flow)
     - not read
     - not read
     - 3,728 (adjusted)
     - not run
     - not read
     - not read
     - revision_f_grid
   * - Revision F, gates joined after the tree, 14 rows (pins moved)
     - closure, timing and power
     - +0.106
     - 0
     - +0.027
     - 3,668 (adjusted)
     - 0
     - not read
     - not read
     - revision_f_grid, revision_f_closure
   * - Revision F, 14 rows with the pins at revision E's places
     - closure (failed, start cells moved)
     - -1.080 (extracted, closure stage)
     - -78.035
     - -0.005
     - not read
     - not run
     - not read
     - not read
     - revision_f_grid
   * - Revision F, gates joined after the tree, revision E's bands (first record, energy missed)
     - sign-off
     - +0.092
     - 0
     - +0.038
     - 5,934 (adjusted)
     - 0
     - 58,011
     - 828,689
     - revision_f_closure
   * - Metal revision 2 on revision F's first layout (first record, Via4 and Metal5 changed)
     - sign-off
     - +0.087
     - 0
     - +0.057
     - not run (incremental)
     - 0
     - 58,011 (54 spares used)
     - 828,689
     - metal_revision_2
   * - Revision F, tree of inverters and buffers up to sg13g2_buf_2 (record)
     - sign-off
     - +0.060
     - 0
     - +0.063
     - 5,728 (adjusted)
     - 0
     - 57,721
     - 831,046
     - revision_f_closure
   * - Metal revision 2 on revision F, held-layer route (record)
     - sign-off
     - +0.063
     - 0
     - +0.063
     - not run (scratch route)
     - 0
     - 57,721 (53 spares used)
     - 831,046
     - metal_revision_2
   * - Release 6.0, fresh clones of d116b36 (bragg to bragg_e) and c142246 (bragg_f, bragg_f_eco)
     - sign-off, eight databases in two runs
     - +0.392, +0.044, +0.184, +0.052, +0.075, +0.059, +0.060 and +0.063
     - 0
     - +0.064, +0.026, +0.068, +0.048, +0.039, +0.035, +0.063 and +0.063
     - not read
     - 0
     - 49,393, 49,807, 55,796, 55,443, 56,387, 55,760, 57,721 and 57,721 placed
     - not read
     - release_6_0
   * - Revision G trial, PAT at PAT0's released x, 30 router rounds
     - global route
     - +0.929 (read path)
     - not read
     - not read
     - 1,268 (adjusted)
     - not run
     - 54,685 (1,558 spares)
     - not read
     - revision_g_trial
   * - Revision G trial, PAT flush west
     - global route
     - +1.287 (read path)
     - not read
     - not read
     - 1,073 (adjusted)
     - not run
     - 54,581 (1,539 spares)
     - not read
     - revision_g_trial
   * - Revision G, PAT0's x, global placement swelling cells harder (attempt 1)
     - global route
     - not read
     - not read
     - not read
     - 1,914 (adjusted)
     - not run
     - not read
     - not read
     - revision_g_trial
   * - Revision G, PAT0's x, lower density beside the middle row's openings, 100 rounds (attempt 3)
     - global route
     - not read
     - not read
     - not read
     - 2,506 (adjusted)
     - not run
     - not read
     - not read
     - revision_g_trial
   * - Revision G, PAT0's x, 100 router rounds (record)
     - sign-off
     - +0.097
     - 0
     - +0.038
     - 838 (adjusted)
     - 0
     - 58,122 (1,558 spares)
     - 831,402
     - revision_g_closure, revision_g_power
   * - Release 7.0, fresh clone of 9d84316, every level in one make signoff
     - sign-off, ten levels, nine databases; bragg_f and bragg_g signed off again after a full disk
     - +0.392, +0.044, +0.184, +0.052, +0.075, +0.059, +0.060, +0.063 and +0.097
     - 0
     - +0.064, +0.026, +0.068, +0.048, +0.039, +0.035, +0.063, +0.063 and +0.038
     - not read
     - 0
     - 49,393, 49,807, 55,796, 55,443, 56,387, 55,760, 57,721, 57,721 and 58,122 placed
     - not read
     - release_7_0
   * - Reset mends, every level laid out again (record runs)
     - sign-off, nine databases
     - -0.103, -0.035, -0.075, +0.065, +0.020, -0.908, +0.093, +0.085 and +0.085 (bragg to bragg_g)
     - -0.275 (bragg), -0.074 (bragg_eco), -0.075 (bragg_b), -7.8 (bragg_e), 0 elsewhere
     - +0.099, +0.024, +0.067, +0.026, +0.026, +0.026, +0.041, +0.037 and +0.041
     - 2,641 (bragg_b), 216 (bragg_d), 7,032 (bragg_e), 4,350 (bragg_f), 12,764 (bragg_g)
     - 0 but bragg_f_eco (a Via4 short)
     - not read
     - 772,795 to 831,402
     - reset_mends
   * - Revision E, closure keeping resized cells in nearby places (``--only timing``)
     - sign-off timing, own folder
     - +0.015
     - 0
     - +0.027
     - 7,032 (adjusted, unchanged)
     - not run
     - not read
     - not read
     - reset_mends
   * - Revision B, the same closure (``--only timing``)
     - sign-off timing, own folder
     - +0.103
     - 0
     - +0.062
     - 2,641 (adjusted, unchanged)
     - not run
     - not read
     - not read
     - reset_mends
   * - Revision E, closure with power recovery (``--only timing,power,goals``)
     - sign-off timing and power, own folder
     - +0.088
     - 0
     - +0.033
     - not read
     - not run
     - not read
     - not read
     - reset_mends
   * - Frozen database, closure stage on the routed layout (``--only timing``)
     - sign-off timing, own folder; the ECO on it then stopped
     - met (slack passed)
     - 0
     - not read
     - not read
     - not run
     - not read
     - not read
     - reset_mends
   * - Revision G, 35% density over the strip between HOLD0 and PAT (scratch clone)
     - global route
     - not read
     - not read
     - not read
     - 10,162 (adjusted)
     - not run
     - not read
     - not read
     - reset_mends
   * - Reset mends, second layouts of revisions B and E and metal revision 2 mapped again (record runs)
     - sign-off, three databases
     - +0.103, +0.015 and +0.077 (bragg_b, bragg_e, bragg_f_eco)
     - 0
     - +0.062, +0.027 and +0.011
     - 2,641 and 7,032 (unchanged by the closure); metal revision 2's held-layer route with no violation
     - 0
     - not read
     - 794,816, 809,638 and 831,122
     - reset_mends
   * - Revision E, revision F's clock tree cells (scratch clone, ``--only timing,power,goals``)
     - sign-off timing and power, own folder
     - -0.205 (``rst_n`` to ``u_output.m_rec_data[26]``)
     - -0.205
     - +0.055
     - not read
     - not run
     - not read
     - not read
     - reset_mends
   * - Reset mends, third layouts of the frozen database, its ECO and revisions D, E and G (record runs)
     - sign-off, five databases
     - +0.101, +0.034, +0.053, +0.037 and +0.093 (bragg, bragg_eco, bragg_d, bragg_e, bragg_g)
     - 0
     - +0.099, +0.020, +0.025, +0.022 and +0.047
     - 12,953 (bragg_e) and 7,382 (bragg_g); others not read
     - 0
     - not read
     - not read
     - reset_mends
   * - Revision E, third layout's closure at 0.09 ns (scratch clone, ``--only slack``)
     - sign-off slack, own folder
     - -0.344 (``u_fft.slot[2]`` to ``u_spec0.addr_q[6]``)
     - -0.928
     - +0.024
     - 12,953 (unchanged by the closure)
     - not run
     - not read
     - not read
     - reset_mends
   * - Revision E, fourth layout, closure in two rounds (record run)
     - sign-off
     - +0.054
     - 0
     - +0.022
     - 12,953 (unchanged by the closure)
     - 0
     - not read
     - 806,308
     - reset_mends

Revision D closure
==================

Revision D was laid out six times after the trial (runs record "Revision D trial"), each through the closure stage and timed by the sign-off command (``signoff run signoff/bragg_d.toml --only parasitics,slack,clocks,electrical,power``, with the setup figure at the slow corner and hold at the fast one in mode ``func``). The runs decided the second RTL change, the repair margin, the closure stage's constraints and the gate area of ``scan_en``.

Runs
----

=====================================================  =========  ========  =======  ==========  ========
Layout                                                 Setup      Hold      Power    Energy      Cells
                                                       (ns)       (ns)      (mW)     (nJ)
=====================================================  =========  ========  =======  ==========  ========
Record count in the search unit, margin 0.08 ns        +0.023     +0.060    15.562   176,524     56,287
As above, margin 0.4 ns                                -0.006     +0.029    15.899   180,353     56,800
FFT mode decodes added, margin 0.08 ns                 +0.074     +0.033    15.366   174,309     55,456
As above, margin 0.4 ns, routed before closure         +0.144     +0.073    15.995   181,446     57,463
``scan_en`` behind an inverter pair, margin 0.08 ns    -0.049     +0.054    15.383   174,497     55,989
Ready ports from the mean as a number in layout        +0.075     +0.039    15.353   174,159     56,365
=====================================================  =========  ========  =======  ==========  ========

Cells are the standard cells of sign-off's netlist without fill, tap and antenna cells. Energy is ``workload_energy_nj`` over the 11,343,631 ns of the workload run.

Worst paths
-----------

The first layout's worst path ran from the FFT's mode register through its decode to the datapath's lane selects::

    u_fft.mode[0]/Q              2.982   fanout 4
    rebuffer8707/Y (inv_1)       3.184
    u_fft.u_datapath/.. (and4_1) 3.503
    u_fft.u_datapath/.. (inv_2)  3.781   fanout 6, 117 fF
    ...
    u_fft.u_datapath.lane0[14]/D 10.757  slack +0.023

The decodes are now registers loaded with the next mode's, with copies for the datapath (specification, Revision D), and the worst path moved into the solvers' multiplier operands, +0.074 ns.

With ``scan_en`` behind an inverter pair the netlist changed enough that two operand paths of solver 0 came out of routing 0.05 ns short (``g_solver[0].u_solver.step[3]`` to ``u_mac.a2_in[10]``, -0.049 ns), and the closure stage repaired nothing::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9933] Room was not short ... further steps gained less than they cost (rows marked x).

The third endpoint was the ready output, which the closure's timer read at -0.214 ns and sign-off at +0.202 ns. The layout's timer gives the reference register's clock its on-chip variation at both ends of that path from pin to pin, and the repair weighs each step against the worst path, which it may not touch. A higher price of area per period (``tools/eco_repair_d.tcl``) alone changed nothing. Once the layout's constraints counted ``rst_n`` and ``s_axis_tready`` from the mean arrival as a number (``constraints/revision_d/layout_ports.sdc``), the tree's repair ended at +0.092 ns in the flow's estimate, and closure took the routed worst from -0.200 to +0.067 ns with five resized cells::

    eco: split, extracted           setup  -0.200 ns (total   -0.206), hold   0.043 ns (total   0.000)
    eco: after setup repair         setup   0.067 ns (total    0.000), hold   0.043 ns (total   0.000)
    eco: this stage added 0 cells and resized 5

Sign-off's worst setup path is then ``g_solver[0].u_solver.u_mac.a2_in[5]`` to ``product2[23]``, +0.075 ns, and its worst hold path ``s_axis_tdata[14]`` to ``u_ingest.u_registers.peak_min[14]``, +0.039 ns. The ready path reads +0.202 ns setup at the slow corner and +0.103 ns hold at the fast one.

Repair margin and recovery
--------------------------

The margin is read first by the floorplan's repair (runs record "Revision C's two layouts"), so each margin was set for synthesis's floorplan and the layout alike. At 0.4 ns the routed layout has +0.144 ns, 2,007 more cells and 4.1% more energy (181,446 against 174,309 nJ), 0.404 mW of it in the clock network (3.970 against 3.566 mW), and its closure stage added 93 cells, moved a placed cell and stopped. At 0.08 ns closure ends above the +0.044 ns target. Revision D therefore repairs at 0.08 ns. It has no recovery stage: revision C's saved 0.048 mW for 0.015 ns of setup, and revision D's margin over the target is 0.031 ns.

Routing
-------

Global route ended 1,801 tracks over the adjusted capacity (Metal2 1,357, Metal3 101, Metal4 310, Metal5 33), all on edges with free tracks. The adjusted capacity leaves most of Metal2 to the detailed router for pin access. The tightest area, at x = 1,483 to 1,512 um and y = 634 to 662 um, holds 97% of what detailed routing can fill, and no part of the die is above 100%. Detailed routing and the closure's routing ended with no violation and no antenna fault, so the overflow was left as it stands.

Delay cells ahead of the reset synchronizer
-------------------------------------------

Five ``sg13g2_dlygate4sd3_1`` cells (``rebuffer10520``, ``hold18742``, ``hold18743``, ``load_slew13112`` and ``load_slew19132``) sit in one row beside the ``rst_n`` pin, between the synchronizer's input buffer ``input840`` and the reset pins of ``u_reset_sync``. They add 3.184 ns to the latest arrival at the slow corner, so the model asks for ``rst_n`` 1.479 ns before the clock. The tree stage's hold repair put in two of them, after reading this as its worst hold endpoint, and the global route stage's repair made up the other three::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.805 |  -2.684 | u_reset_sync.second_q$_DFF_PN0_/RESET_B

The synchronizer's clock is not late. Its two flip-flops are placed 190 um north of the pin, and their clock arrives within 0.06 ns of the mean of all registers at both corners (2.361 ns at slow and 0.996 ns at fast on the closed layout). The removal time of the flip-flop is negative at these slews (-0.245 ns at slow, -0.081 ns at fast). The cause is the layout's constraint on ``rst_n``. ``constraints/revision_d/layout_ports.sdc`` sets its earliest arrival to the fast corner's mean arrival as a number (1.010 ns), and the flow times hold at both corners in one session, so the slow corner takes the same 1.010 ns against a synchronizer clock at about 2.5 ns. Sign-off counts 0 ns from the reference register at each corner. On the closed layout with extracted parasitics, with the five cells and with their delay taken out:

=============================  =========  =========
Removal slack (ns)             Slow       Fast
=============================  =========  =========
Sign-off, with the cells       +2.853     +1.195
Sign-off, without them         -0.009     -0.025
Layout, with the cells         +1.709     +1.309
Layout, without them           -1.153     +0.090
=============================  =========  =========

Without the cells, sign-off is short only by the on-chip variation between the reference register's early clock and the synchronizer's late one, which one delay cell covers. Revision E's layout constraints should therefore leave the earliest ``rst_n`` at the reference pin, as sign-off has it, and the synchronizer should be placed beside the pin. With one delay cell left, the slow setup arc of ``rst_n`` moves from 1.479 ns to about -0.93 ns and its hold arc from -0.778 ns to about +1.40 ns. These arcs are estimated from the cells' delays, not from a rebuilt model, and the global route stage's repair was not replayed.

Not checked
-----------

Margins between 0.08 and 0.4 ns were not tried. The power figures of the first four rows come from the same sign-off check as the last. The closure runs were not taken through DRC, LVS or the other sign-off checks, which the record run covers (runs record "Release 4.0").

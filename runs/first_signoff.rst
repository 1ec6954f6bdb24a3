First routed database and sign-off
==================================

The flow now runs from the synthesized netlist through the clock tree, global and detailed routing, filler cells and the final report, and ``make flow-final`` writes ``build/flow/final/bragg.def``, ``bragg.gds``, ``bragg.v`` and the picture ``bragg.png``. The whole flow takes about one and a half minutes at six threads. The GDS is merged by KLayout from the DEF with the cell and SRAM layouts from the PDK. Its pins lie on the pin datatype of the kit's layer map (Metal3 30/2 with labels on 30/25, TopMetal1 126/2 with the VDD and VSS labels on 126/25), and sign-off's LVS found every port by its label.

The whole sign-off ran twice, each time on the netlist that synthesis had just written. The first run failed two items that the layout does not touch::

    FAIL  coverage     2 of 3 items passed
            fail lines: 86.049 % (at least 90), 993 of 1154 covered
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bragg: run once with --record, and commit it

The netlist then changed with the solver's RTL, so the layout was rebuilt and the second run was made with ``--record``. The RTL, the testbench cases and the netlist were rewritten while that run went on, and it failed the two checks that compare the netlist with the RTL::

    FAIL  gatesim      7 of 14 items passed
            fail synth/test=range: ... record 0 is 1316ffb062800000 (... two=0 ...), expected 1716ffb061b04000 (... two=1 ...)
    FAIL  rtl          4 of 6 items passed
            fail registers: 350 of 4984 registers' next states differ from the RTL
            fail macros: 9 of 2048 macro inputs differ from the RTL: u_spec2.u_macro/A_CLK, ...
            note: 76 registers of the final netlist have no partner: g_solver[0].u_solver.u_scan.best1_kept, ...

The registers without a partner exist only in the new RTL, so the rtl check had read the RTL before the change. Both checks were repeated on the same database once the files had settled (``--only rtl,gatesim``), and both passed, gatesim with 14 of 14 items and rtl with 7 of 7. The rtl check then also found the SRAM clock pins, fed by the copied clock gates, equal to the RTL.

A third whole run on the same database, with the files unchanged throughout, passed every check::

    SIGNOFF PASS bragg: 30 passed; not applicable: frozen, rebuilt, levels, faults

The outline was frozen meanwhile at the measured cell area of 597,121 um2, and the flow rebuilt with the frozen setting gives the same DEF.

===============================  =========================  ===================
Figure                           Netlist of 41,981          Netlist of 42,436
===============================  =========================  ===================
Setup WNS, slow corner (ns)      +0.82                      +0.52
Hold WNS, fast corner (ns)       +0.077                     +0.073
Hold WNS, slow corner (ns)       not read                   +0.23
Clock latency, slow corner (ns)  not read                   1.86
Clock skew, port skew (ns)       not read                   0.165, 0.116
Router and KLayout DRC markers   0, 0                       0, 0
LVS, antennas, grid, electrical  pass                       pass
Static IR drop, VDD and VSS      pass                       0.034%, 0.042%
Power, workload (mW)             16.5                       16.9
Die (um)                         2,364.48 x 1,477.98        2,370.72 x 1,481.76
Placed cells, cell area (um2)    48,053 (netlist), 712,500  48,643, 722,432
Utilization                      not read                   56.7%
===============================  =========================  ===================

The IR drop is small because the block draws 16.9 mW with the workload's activity and sign-off feeds each TopMetal1 strap every 100 um. Each feed point in ``signoff/bragg.toml`` stands where a horizontal TopMetal2 strap of the chip would cross a block strap. The chip's straps are assumed at a pitch of 100 um for each rail, VDD at y = 50 + 100 k um and VSS at y = 100 + 100 k um. A coarser pitch at chip level raises the drop, which was not tried.

The DRC run left out the density rules. The final netlist carries 301 sg13g2_nand4_1, 88 sg13g2_nor4_1 and 1 sg13g2_nor4_2 (390 instances that the kit update bans), and no sg13g2_dlygate4sd1_1.

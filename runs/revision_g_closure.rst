Revision G closure
==================

Revision G was laid out with PAT at PAT0's released x and revision F's closure settings: the repair margin of zero, the closure stage's aim of 0.09 ns on the routed database, the tree of inverters and buffers no larger than ``sg13g2_buf_2`` with the inverter root and early SRAM clocks, and the spare clock gates joined after the tree. The figures below come from the layout of commit c447061's settings in the working build and from its sign-off record run (``signoff run signoff/bragg_g.toml --record``), which ended in SIGNOFF PASS with 30 checks. Setup slack is at the slow corner and hold at the fast corner, both in mode ``func``.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Stage
     - Worst setup path, revision G
     - Revision G
     - Revision F
   * - Placed, before repair
     - ``u_ingest.u_window.lower_q[15]`` (revision F: ``u_spec1.wdata_q[31]``)
     - -4.143 ns
     - -2.198 ns
   * - After the tree and repair
     - worst endpoint of the tree report
     - +0.192 ns
     - +0.190 ns
   * - Routed and extracted, before closure
     - ``u_search.high[3]``
     - -0.310 ns
     - not read
   * - After the closure stage
     - ``u_hold1.rdata[13]`` to ``u_fft.u_datapath.result0[60]``
     - +0.097 ns
     - not read
   * - Sign-off
     - the same path
     - +0.097 ns
     - +0.060 ns

The placed figure is the timing before repair with ideal clocks. Revision G's placed worst lies in the ingest unit's window, which stands in band A as in revision F and has nothing to do with the pattern memory; the repair at placement and after the tree clears it, and the tree stage ends 0.002 ns from revision F's. After routing, 23 endpoints missed, the worst the search unit's bounds, and the closure stage sized 10 cells up on the extracted wires and buffered three nets near their load limit. Its own timer then read hold -0.024 ns at ``s_axis_tready``, the ready path that repair leaves alone by design (specification, Revision D), where revision F's read -0.014 ns. Sign-off reads hold +0.038 ns at the fast corner (``scan_in[7]`` to a scan input of ``g_solver[1].u_solver.u_mac.product1[1]``), and the ready path's setup +0.477 ns.

The read path from PAT's pins to the capture registers closes with room at every stage: +0.223 ns placed, +1.066 ns after the tree, +0.980 ns at global routing and +0.897 ns in sign-off's extracted timing (``u_pat.u_macro/A_DOUT[0]`` to ``u_pat.rdata[0]``). The broadcast registers to the solvers have +3.078 ns at global routing. The capture registers stand beside the macro's pins, 6,076 um of read data wire for 64 bits against 51.1 mm in revision F, whose capture registers fed the solvers straight.

Sign-off
--------

=============================  ==============  ==============
Figure                         Revision F      Revision G
=============================  ==============  ==============
Setup WNS, slow                +0.060 ns       +0.097 ns
Hold WNS, fast                 +0.063 ns       +0.038 ns
Placed cells                   57,721          58,122
Cell area                      831,046 um2     831,402 um2
Wire length                    4,699,665 um    4,555,196 um
Clock tree cells               1,300           1,223
Global route, tracks over      5,728           838
Static IR drop                 0.244%          0.266%
DRC and LVS                    clean           clean
Banned instances               0               0
=============================  ==============  ==============

Revision F's figures are those of release 6.0's run. Global routing's overflow is listed with its cause in runs record "Revision G trial of the two PAT places". Detailed routing ended with no violation.

Liberty revision what-if
========================

Synthesis reads the PDK's cell Liberty (revision 0.1.4), while the layout flow, sign-off and the ECO script read the flow platform's copy (revision 0.1.3), and the hand-off timing models and constraints are written with 0.1.4. The integration notes (section Liberty revisions) list the revision of every step and view. To see what the newer revision does to the signed-off databases, each database was timed with sign-off's parasitics, first with 0.1.3 and then with 0.1.4. No database was changed.

``eco/liberty_whatif.tcl`` runs in openroad, one session for each revision, mode and corner. It checks the revision string of the cell Liberty, reads that corner's cell and SRAM Liberty, the LEF, the routed DEF and the SPEF that sign-off wrote for the corner, and the mode's SDC with the clock tree marked built, propagated clocks and on-chip variation. It stops on a Liberty it cannot read, a cell without a timing view, a SPEF with another corner's capacitance unit, a driven net without parasitics, or a mode without a finite slack. The runs with 0.1.3 are held to sign-off's figures in ``report.json`` within 5 ps, and the runs with 0.1.4 compare the slack of every endpoint with the 0.1.3 run. The commands were::

    make -j 4 liberty-whatif LIBERTY_WORK=$WORK
    make -j 4 liberty-whatif LIBERTY_WORK=$WORK LIBERTY_NAME=bragg_eco
    make -j 4 liberty-whatif LIBERTY_WORK=$WORK LIBERTY_NAME=release LIBERTY_DEF=$OLD/flow/final/bragg.def \
        LIBERTY_SIGNOFF=$OLD/signoff/bragg/report.json \
        LIBERTY_SPEF_SLOW=$OLD/signoff/bragg/parasitics/slow_1p08V_125C.spef \
        LIBERTY_SPEF_FAST=$OLD/signoff/bragg/parasitics/fast_1p32V_m40C.spef

``WORK`` is a folder outside the build folder. The first two time the frozen and the ECO database of the release run of commit dce41b8, which ``build/`` holds. The third times the frozen database of commit bb7b23c, before the Metal5 core straps, with the files of its own sign-off run, kept in the build folder ``OLD`` of that run. Each took about 70 s on four threads. The third database of the change list, the functional ECO ``bragg_scan``, does not exist yet and was not timed.

Baseline
--------

All 12 runs with 0.1.3 gave sign-off's worst setup and hold slack to 0.1 ps, for example on the frozen database::

    liberty: setup   0.3916 ns here,   0.3916 ns at sign-off, -0.0000 ns
    liberty: hold    0.3137 ns here,   0.3137 ns at sign-off, +0.0000 ns
    liberty: setup   1.1298 ns here,   1.1298 ns at sign-off, +0.0000 ns
    liberty: hold    0.0643 ns here,   0.0643 ns at sign-off, +0.0000 ns

Results
-------

Setup at the slow corner and hold at the fast corner, in ns. Hold at the fast corner is the same in both modes, on the same paths.

===================  ========  =========  =========  =========  =========  ============
Database             Revision  Setup      Setup TNS  Hold       Hold TNS   Setup, shift
===================  ========  =========  =========  =========  =========  ============
Frozen               0.1.3     +0.392     0          +0.064     0          +18.667
Frozen               0.1.4     -0.033     -0.042     -0.053     -0.149     +18.663
ECO                  0.1.3     +0.280     0          +0.069     0          +18.666
ECO                  0.1.4     -0.145     -0.303     -0.049     -0.141     +18.661
Frozen of bb7b23c    0.1.3     +0.569     0          +0.071     0          +18.703
Frozen of bb7b23c    0.1.4     +0.274     0          -0.006     -0.007     +18.698
===================  ========  =========  =========  =========  =========  ============

The worst setup path with 0.1.4 is ``u_ingest.u_window.window_q[2]`` to ``product0[29]`` on both current databases. On the frozen database two endpoints fail (``product0[29]`` and ``product0[30]``) and on the ECO database three (``product0[25]`` as well). The path loses 0.424 ns. The launch clock arrives 0.099 ns later, the data path takes 0.348 ns longer and the library setup time grows by 0.003 ns, while the capture clock with its pessimism credit gives back 0.025 ns. The hold failures are the same four endpoints on both databases, ``scan_in[3]``, ``scan_in[2]`` and ``scan_in[1]`` to the scan data pins of ``u_fft.u_datapath.product1[21]``, ``product1[24]`` and ``left1[6]``, and ``s_axis_tdata[86]`` to ``u_ingest.u_window.sample_q[86]``::

    liberty: hold  WNS  -0.0532 ns  TNS  -0.1492 ns  15835 endpoints
    liberty: hold worst from scan_in[3] to u_fft.u_datapath.product1[21]$_DFF_PP0_/SCD

On the worst of them the capture clock arrives 0.080 ns later with 0.1.4. The port budget counts from the clock arrival at a reference register near the mean, which the newer revision moves to another register (``u_ingest.u_window.sample_q[92]``) and 0.036 ns earlier. Sign-off's figures of these databases stand, because sign-off reads 0.1.3.

Cause
-----

At the slow corner the delay tables of the cells in use are the same in both revisions, apart from the order or the values of some tables of ``a21oi``, ``a22oi``, ``o21ai``, ``nand4_1``, ``nor4_2``, ``dfrbpq``, ``sdfrbp`` and ``sdfrbpq_2``. What 0.1.4 adds is a range for the capacitance of every input pin (``rise_capacitance_range`` and ``fall_capacitance_range``), where 0.1.3 gives the one value. At the slow corner the widest range of each cell in use spans 10% to 65% of its low end, the antenna diode aside. The timer takes the ranges into its early and late analysis, so the early-to-late spread of every arrival grows. The clock at ``g_solver[1].u_solver.vec[16][2]`` on the frozen database at the fast corner shows it:

==========  ============  ============
Revision    Early (ns)    Late (ns)
==========  ============  ============
0.1.3       0.7435        0.8217
0.1.4       0.6962        0.8999
==========  ============  ============

A copy of the 0.1.4 cell Liberty with every ``capacitance_range`` line removed (``sed '/capacitance_range/d'`` on the slow and fast files, timed with ``LIBERTY_CELLS_0.1.4`` set to the copy's folder) gave the frozen database +0.3915 ns setup at slow and +0.0643 ns hold at fast in mode ``func``, against +0.3916 and +0.0643 ns with 0.1.3. The ranges therefore account for the whole loss.

The note of the ECO
-------------------

``eco/eco.mk`` says that the PDK's release "gave up to 0.45 ns more delay on a solver path at the slow corner". On the database of bb7b23c, which the note was measured on (runs record "ECO sign-off at corner RC" gives its 0.274 ns), the worst path with 0.1.4 is the CORDIC of solver 0 (``step[1]`` to ``u_cordic.x[27]``), which falls from +0.719 to +0.274 ns, 0.446 ns. That matches the note for that path, but it is not an upper bound. On the same database ``g_solver[1].u_solver.u_cordic.x[26]`` loses 0.514 ns, and on the current frozen and ECO databases ``g_solver[0].u_solver.u_mac.acc[38]`` loses 0.556 ns. The median loss over all register endpoints of the current frozen database is 0.23 ns. The note also reads as more delay in the tables, where the cause is the wider early-to-late spread above.

Checks
------

``make liberty-whatif-test`` times mode ``func`` at the slow corner with one input spoiled in each case, and every case stopped with its message::

    liberty: FAIL no parasitics .../cases/absent.spef
    liberty: FAIL .../fast_1p32V_m40C.spef has a capacitance unit of 0.88 pF, not the corner's 1.12 pF
    liberty: FAIL .../sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.4, not 0.1.3
    liberty: FAIL cannot read .../cases/cells/sg13g2_stdcell_slow_1p08V_125C.lib: STA-1866
    liberty: FAIL LIBERTY_SIGNOFF names .../cases/absent.json, which cannot be read
    liberty: FAIL 1 of the 2 figures differ from sign-off's by more than 0.005 ns
    liberty: FAIL no finite setup slack

The cut-off Liberty is the first 200,000 bytes of the cell library, the figures that differ are the ECO database's against the frozen one, and the case without a finite slack reads an SDC without a clock. ``make liberty-extract LIBERTY_NAME=bragg_eco`` extracted the ECO database with its rules as the hand-off does, and its slow and fast files equal sign-off's after the header.

Not checked
-----------

- The functional ECO ``bragg_scan`` does not exist yet and was not timed.
- The typical corner was not timed.
- The run without capacitance ranges was made on the frozen database in mode ``func`` only.
- The tables that differ between the revisions were not compared one by one. The run without ranges shows that they do not move the frozen database's slack.
- The hand-off timing models were not written again with 0.1.3, so how far they differ from the signed-off timing is not known.
- Whether a chip-level timer other than openroad reads the capacitance ranges was not checked.
- Between the first and the final runs the make rules changed, because a variable given on the make command line reached the runs with 0.1.4 and made them compare themselves with sign-off's figures. Every figure above is from the final runs.

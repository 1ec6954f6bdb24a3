Late kit update
===============

After first sign-off the foundry's late release changes the kit in two ways. It bans the four-input NAND and NOR cells and the shortest delay gate, and it raises the lateral coupling capacitance on Metal2 to Metal5 by 15%, with the ground and crossover terms unchanged. The block takes both changes by an ECO on the frozen routed database. Before that ECO is written, the scripts in ``eco/`` derive the updated cell list, placement-stage RC and extraction rules from the installed kit, and a what-if run times the routed database with them.

Updated views
-------------

``make eco-kit`` runs ``python3 eco/kit_update.py --out build/eco/kit``. The script reads the kit where the layout flow and sign-off read it and writes the updated views under ``build/eco/kit``. No kit file is copied into the repository.

===================================  ==============================================================  ==========================================================
File                                 Contents                                                        Read from
===================================  ==============================================================  ==========================================================
``dont_use.txt``                     Banned cells, one a line                                        standard-cell Liberty, slow, typical and fast
``set_rc.tcl``                       Placement-stage RC with scaled capacitance                      ``$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl``
``openrcx/IHP_rcx_patterns.rules``   Extraction rules with scaled lateral coupling                   ``$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules``
``kit_cells.tcl``                    Banned cells, their replacements and the added stage delay      standard-cell Liberty
``kit_update.json``                  Every figure of this section                                    all of the above and the technology LEF
``lib/``                             Links to the cell Liberty of the three corners                  ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``
===================================  ==============================================================  ==========================================================

The links in ``lib/`` are written by ``eco/cell_liberty.py`` (``make eco-cells``, part of ``make eco-kit``), which first checks that each file gives revision 0.1.4 and stops otherwise. Sign-off, the ECO script and the coupling what-if of the ECO database read the cell Liberty from these links, and each of the two scripts checks the revision again. ``make eco-cells-test`` shows all three refusing the flow platform's copy, which is revision 0.1.3.

The script exits with code 2 and names the file and line when it meets anything it cannot read: a rules line of unknown form, a table row without four numbers, a table shorter than its header, a coupled table of Metal2 to Metal5 whose spacing does not rise or that has a coupling term after a row without one, a layer count that differs from the technology LEF, a missing minimum-spacing entry, an RC line other than ``set_layer_rc`` or ``set_wire_rc``, or a Liberty function that it cannot evaluate. ``make eco-test`` shows it refusing the three malformed rules files in ``tests/cases/eco_rules``.

The extraction rules
--------------------

Sign-off extracts IHP designs with the layout flow's own OpenRCX rules, as ``signoff help timing`` states, and takes the slow corner at maximum and the fast corner at minimum RC, about 11% from nominal. The flow names them ``rcx_patterns.rules``, a link to ``IHP_rcx_patterns.rules``, which is the same file as the PDK's ``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``. It holds one density model, so sign-off extracts once and writes the slow corner's SPEF at 1.12 and the fast corner's at 0.88 times the extracted capacitance, with nominal resistance, on the ``*C_UNIT`` line (``*C_UNIT 1.12 PF``). It does so only for rules whose file is named ``IHP_rcx_patterns.rules``. Rules under any other name are taken as they are at every corner, so the updated rules keep the kit's file name in a folder of their own. The PDK's nominal, minimum and maximum rules for Magic in the same folder are read by neither the layout flow nor sign-off, so they are not scaled.

Each row of a capacitance table gives the spacing to the neighbouring wire (um), the coupling to that neighbour, the fringe capacitance to the planes and the resistance, all per um of wire and per side. A table named ``OVER n`` has layer n below the wire as a plane (0 is the substrate), ``UNDER m`` has layer m above, and ``OVER n UNDER m`` both. The extractor uses such a table wherever a wire crosses wires on those layers, so the fringe column holds the ground term and, where there are crossing layers, the crossover term.

Coupling share
--------------

Each layer's share is taken at the minimum width and spacing of the technology LEF, 0.20 um and 0.21 um on Metal2 to Metal5, from the 0.21 um row of two tables of that width:

- ``Metal n OVER n-1 UNDER n+1``, with both neighbouring layers as planes, gives the coupling Cc and the fringe Cf.
- ``Metal n OVER 0``, over the substrate alone, gives the ground term Cg.

The crossover term is Cf - Cg and the total is Cc + Cf. The share is Cc / (Cc + Cf), and the placement-stage scale is 1 + 0.15 x share. With a neighbour at 0.21 um on each side the share is the same, because both coupling and fringe are given per side. The figures below are printed by ``make eco-kit`` on the installed kit (capacitance in fF/um, rules line in brackets).

=======  =====================  =============  ======  ======  =======  ======  =====  ======
Layer    Coupling row           Ground row     Cc      Cg      Cf - Cg  Total   Share  Scale
=======  =====================  =============  ======  ======  =======  ======  =====  ======
Metal2   OVER 1 UNDER 3 (533)   OVER 0 (340)   0.1149  0.0162  0.0094   0.1405  0.818  1.1226
Metal3   OVER 2 UNDER 4 (939)   OVER 0 (686)   0.1139  0.0153  0.0114   0.1406  0.810  1.1215
Metal4   OVER 3 UNDER 5 (1348)  OVER 0 (1080)  0.1139  0.0165  0.0103   0.1407  0.809  1.1214
Metal5   OVER 4 UNDER 6 (1728)  OVER 0 (1477)  0.1199  0.0160  0.0004   0.1364  0.879  1.1319
=======  =====================  =============  ======  ======  =======  ======  =====  ======

The share depends little on which table is taken. Over every table of a layer at 0.21 um it lies between 0.81 and 0.93, and a wire over the substrate alone has 0.876 to 0.885, so any choice gives a scale between 1.12 and 1.14. The kit's tables give Metal5 almost no crossover term.

Placement-stage RC
------------------

``set_rc.tcl`` is the kit's file with the capacitance of Metal2 to Metal5 multiplied by the layer's scale. The ``set_wire_rc`` lines, which give the wire estimate during placement, average the routing layers in proportions that the kit does not state, so they take the largest of the four scales. Metal1, every resistance and the vias are unchanged.

=======================  ==================  ===================  ======
Line                     Kit (fF/um)         Updated (fF/um)      Scale
=======================  ==================  ===================  ======
Metal2                   0.16912             0.18986              1.1226
Metal3                   0.18283             0.20505              1.1215
Metal4                   0.16645             0.18666              1.1214
Metal5                   0.08574             0.09705              1.1319
``set_wire_rc -signal``  0.17307             0.19590              1.1319
``set_wire_rc -clock``   0.14481             0.16391              1.1319
=======================  ==================  ===================  ======

An ECO script sources this file after reading the database. In the stock flow it replaces the kit's file through ``LAYER_PARASITICS_FILE``, except in the detailed placement step, which sources the platform's file by name.

Extraction rules
----------------

``openrcx/IHP_rcx_patterns.rules`` raises the lateral coupling of every ``OVER``, ``UNDER`` and ``OVER n UNDER m`` table of Metal2 to Metal5 by 15%. The ground and crossover terms, the resistance column, the ``DIAGUNDER`` tables (coupling to a wire diagonally below on another layer, all zero on these layers), the ``RESOVER`` tables and every table of Metal1, TopMetal1 and TopMetal2 are copied as they are. The first line, which the extractor takes as the title, names the script and the source file.

On Metal2 to Metal5 the kit's tables hold a coupling term only in their 0.21 um row, and its value there is multiplied by 1.15 (58 entries). From 0.42 um on, the coupling column is zero and the fringe column Cf(d) holds the neighbour's coupling together with the ground and crossover terms, so it falls as the neighbour moves away. Its part that does not depend on the neighbour is taken as the smallest fringe value of those rows in the same table, Cg' = min Cf(d) for d of 0.42 um and more, which lies at 1.68 to 2.52 um. The rest is the neighbour's coupling, and only that part is raised:

.. code-block:: text

   Cf'(d) = Cg' + 1.15 (Cf(d) - Cg')

This changes 580 fringe entries. The 0.21 um row's fringe is the ground term of a wire shielded by its neighbour, and it is kept. A neighbour cannot raise a wire's ground term above that of a wire with no neighbour, so Cf(d) - Cg' is the smallest coupling that the table allows, and the update can still be understated for these wires, never overstated. Some tables rise again by up to 5.8% beyond their smallest value at 2.1 and 2.52 um, which is scatter of the kit's fit. That excess is raised too, by at most 0.0006 fF/um.

At the first lumped row (0.42 um) the neighbour's part is 21% to 56% of the fringe over the tables of these layers. The rows of the two tables that give the coupling share are printed by ``make eco-kit`` (fF/um):

=======  ================  ======  ======  =========  =======  ======
Layer    Table             Cf      Cg'     Cf - Cg'   Updated  Rise
=======  ================  ======  ======  =========  =======  ======
Metal2   OVER 1 UNDER 3    0.0952  0.0746  0.0206     0.0983   3.2%
Metal2   OVER 0            0.0843  0.0408  0.0435     0.0908   7.7%
Metal3   OVER 2 UNDER 4    0.0946  0.0735  0.0211     0.0978   3.4%
Metal3   OVER 0            0.0839  0.0390  0.0449     0.0907   8.0%
Metal4   OVER 3 UNDER 5    0.0959  0.0758  0.0201     0.0989   3.1%
Metal4   OVER 0            0.0838  0.0377  0.0460     0.0907   8.2%
Metal5   OVER 4 UNDER 6    0.0888  0.0619  0.0268     0.0928   4.5%
Metal5   OVER 0            0.0840  0.0372  0.0468     0.0910   8.4%
=======  ================  ======  ======  =========  =======  ======

Between 0.21 and 0.42 um the extractor interpolates both columns, so a neighbour on the adjacent track (0.22 um on Metal2 and Metal4, 0.28 um on Metal3 and Metal5) now gets the rise from both rows. Neighbours two or more tracks away get it from the fringe part alone.

The ECO's sign-off configuration ``signoff/bragg_eco.toml`` names ``build/eco/kit/openrcx/IHP_rcx_patterns.rules`` as the rules (``rcx``) of its slow, typical and fast corners, so ``make eco-kit`` must run before it. Sign-off then extracts once and writes the three corners at 1.12, 1 and 0.88 times that capacitance, as it does with the kit's rules for the frozen design. Check the ``*C_UNIT`` lines of ``parasitics/*.spef`` in the run's folder after any change of the rules' path. The ECO's hand-off parasitics must take the same file at the same factors.

Banned cells
------------

The script finds the banned cells from the Liberty functions. A four-input NAND or NOR is a combinational cell with one output and four inputs whose truth table is 0 in exactly one row (NAND) or 1 in exactly one row (NOR), any input inverted. The kit holds exactly three: ``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and ``sg13g2_nor4_2``. It has no variant with an inverted input. The delay cells are the buffers named ``dlygate``, ordered by their slower edge at the slow corner with 0.1 ns input slew, each driving one input of its own kind:

==========================  ==========  ===========
Cell                        Delay (ns)  Width (um)
==========================  ==========  ===========
``sg13g2_dlygate4sd1_1``    0.257       3.84
``sg13g2_dlygate4sd2_1``    0.340       3.84
``sg13g2_dlygate4sd3_1``    0.617       4.32
==========================  ==========  ===========

``sg13g2_dlygate4sd1_1`` is therefore banned, and each instance is replaced by ``sg13g2_dlygate4sd2_1``, which has the same width, so it is swapped in place and adds 0.083 ns. Each four-input gate is replaced by a two-level form that the script proves equal to it over all 16 input values:

====================  =========================  =====================================  ==================
Banned cell           First stage (A, B, C)      Second stage (first stage, D)          Added stage (ns)
====================  =========================  =====================================  ==================
``sg13g2_nand4_1``    ``sg13g2_nand3_1``         ``sg13g2_nand2b_1`` (A_N, B)           0.133
``sg13g2_nor4_1``     ``sg13g2_nor3_1``          ``sg13g2_nor2b_1`` (B_N, A)            0.164
``sg13g2_nor4_2``     ``sg13g2_nor3_1``          ``sg13g2_nor2b_2`` (B_N, A)            0.170
====================  =========================  =====================================  ==================

The added stage is the first stage driving the second stage's inverted input, at the slow corner with 0.1 ns input slew. The banned instance keeps its name and output net and becomes the second stage, and one first stage is added, so each four-input gate costs two changed instances and each delay cell one. The latest-arriving input goes on D, which passes through the second stage only. The ECO may change at most 5% of the standard-cell instances. They are counted as every instance of a cell with a signal output, so tie cells count and fill, decap and antenna cells do not.

What-if run
-----------

``eco/whatif.tcl`` times a routed database with the kit's rules and with the updated ones. Run it after ``make eco-kit`` with

.. code-block:: sh

   make eco-whatif ECO_DEF=build/flow/final/bragg.def ECO_SDC=constraints/func.sdc

(these two are the defaults). It runs in ``openroad``, whose extractor is the one that sign-off uses, once for each set of rules. Each run does the following:

1. It reads the technology, cell and SRAM LEF, the routed DEF, and the slow and fast Liberty of the cells and SRAMs as the corners ``slow`` and ``fast``, and stops if the DEF holds no routed wire. The cells' Liberty is the PDK's release 0.1.4 from ``build/eco/kit/lib``, which sign-off of the ECO database reads, and the run stops on any other revision. The figures of the next section were taken with the platform's copy (0.1.3), before the ECO database moved to the newer release.
2. It extracts with the given rules and writes the SPEF to ``build/eco/whatif``. It writes copies with the capacitance unit set to 1.12 and 0.88 (``ECO_SPREAD``) and reads them at the slow and fast corners, as sign-off does for IHP's rules.
3. It reads the SDC after the parasitics, so that the port budgets count from the extracted clock tree, with propagated clocks, and stops if any net with a load has no parasitics.
4. It reports the worst setup slack and its total at slow, and the worst hold slack and its total at fast, and writes the ten worst paths of each to ``LABEL_setup_slow.rpt`` and ``LABEL_hold_fast.rpt``.
5. It counts the standard cells and the banned instances, prices their replacement against the budget, lists every banned instance with the setup slack at its output in ``LABEL_banned.txt``, and counts the four-input gates with less slack than the added stage.
6. It swaps every ``sg13g2_dlygate4sd1_1`` for ``sg13g2_dlygate4sd2_1`` in the session, times the design again and reports the worst setup and hold slack through the swapped cells. The swap is not written back.

The second run prints the change from the first and stops with an error if the updated rules added no capacitance. The capacitance that it prints is the nominal sum over every net. The slack at sign-off comes from ``signoff run signoff/bragg_eco.toml --only timing`` with the updated rules. Only mode ``func`` is timed.

What-if on the block
--------------------

The first what-if on the block's frozen routed database, with the coupling raised at minimum spacing only and nominal RC at both corners, is recorded in the runs record "Coupling what-if on the routed database". The runs record "ECO sign-off at corner RC" repeats it at 1.12 and 0.88 times the capacitance, on the frozen and on the ECO database, with three sets of rules. With the kit's rules the what-if gives exactly sign-off's slack of the frozen database. Capacitance is the nominal sum over every net, slack in ns:

==========================================  ===============  ==========  ===========  ==========
Rules                                       Capacitance      Setup WNS   Register to  Hold WNS
                                            (pF)             slow        register     fast
==========================================  ===============  ==========  ===========  ==========
Frozen database, kit                        521.4            +0.569      +0.612       +0.071
Frozen database, coupling at 0.21 um only   549.2 (+5.3%)    +0.219      +0.219       +0.071
Frozen database, updated                    557.4 (+6.9%)    +0.131      +0.131       +0.071
ECO database, kit                           522.2            +0.568      +0.705       +0.071
ECO database, coupling at 0.21 um only      550.1 (+5.3%)    +0.568      +0.672       +0.071
ECO database, updated                       558.3 (+6.9%)    +0.567      +0.647       +0.071
==========================================  ===============  ==========  ===========  ==========

On the frozen database the update would cost 0.48 ns on the path from ``g_solver[1].u_solver.two`` to ``u_mac.a1_in[1]``, whose four-input gates drive 50 to 60 fF of wire with slews of about 1 ns. The ECO splits three of them, and the path then has 1.28 ns of slack. The worst path between registers of the ECO database is in the CORDIC of solver 0 and holds no split gate. The updated rules take 25 ps from it beyond the coupling at minimum spacing. On the ECO database the worst setup path at the slow corner is the reset input to ``s_axis_tready`` with every set of rules, and it moves by 1 ps.

To bound the fringe part from above, the what-if was run once more on the ECO database with rules that take the 0.21 um row's fringe as the ground term, which gives every lumped row the largest coupling that the table allows (a copy of the script changed for this run alone). The capacitance then rises to 582.4 pF (+11.5% over the kit's rules), and the slack is +0.553 ns at setup and +0.075 ns at hold, so the choice of the ground term cannot change a verdict.

ECO
---

Since the reset mends, the frozen database's level ends with a closure stage of its own (``flow-close`` in ``flow/flow.mk``): ``eco/eco.tcl``'s repair stage on the routed layout's extracted wires, timed with the flow platform's cell Liberty 0.1.3 with which that level is signed off and under which no cell is banned (``eco/stock_cells.tcl``), aiming at 0.05 ns of setup, with a hook that buffers every net within 5% of its slew limit (``tools/eco_repair_top.tcl``). Its database, ``build/flow/results/ihp-sg13g2/bragg/base_close/6_final.odb``, is the frozen database that the ECO starts from.

``make eco-kit eco-final`` runs ``eco/eco.tcl`` in the router on the frozen ``6_final.odb`` and writes ``build/eco/final/bragg.{def,v,gds,png}``. It reads ``build/flow`` and never writes there. The ECO has two stages, each of which writes its own database under ``build/eco/run``, so a change to the second stage restarts from the first stage's result. Both stages time the cells with the PDK's cell Liberty (revision 0.1.4), which the ECO database is signed off with.

The first stage (``6_split``) applies the kit update:

1. It reads the database, both corners and the database's SDC, removes the fill and starts the incremental global route.
2. It sources the updated ``set_rc.tcl`` and sets the banned cells dont_use.
3. It swaps each ``sg13g2_dlygate4sd1_1`` for ``sg13g2_dlygate4sd2_1`` in place, and it rebuilds each four-input gate as the two stages of the table above. The input with the least setup slack goes to the second stage, which keeps the gate's name, place and orientation. The first stage is added as the gate's name with ``_eco``.
4. It repairs nothing, because the placement RC reads several tenths of a nanosecond worse than sign-off.

The split database is then extracted in ``openroad`` with the updated rules, as sign-off extracts it, and its slow and fast copies get the capacitance units 1.12 and 0.88. The second stage (``6_final``) repairs what the capacitance ranges of the newer Liberty break:

1. It reads the split database, the two SPEF files and then the mode's SDC (``constraints/func.sdc``), so that the port budgets count from a reference register picked on extracted wires.
2. It repairs setup at the slow corner to a margin of 0.15 ns (``ECO_SETUP_MARGIN``) with sizes and new buffers only: no cell moves, no buffer removal, no pin swap, no new logic and no change to the clock tree.
3. It repairs hold at the fast corner to a margin of 0.02 ns (``ECO_HOLD_MARGIN``) at the ends that miss it, and pads no others.

The margins cover what this timer sees differently from sign-off. It picks the port budgets' reference register over both corners at once, where sign-off picks it at each corner alone, which read 6 ps worse on hold, and the wires of new cells are estimated until they are routed. On the closed frozen database of the reset mends a margin of 0.05 ns left -0.049 ns in sign-off on five of solver 0's endpoints (``less12`` to ``value_two[20]``), so the stage aims at 0.15 ns.

Both stages then do the following:

1. They lock every cell that fits its old site and legalize the rest. A resized cell that does not fit where it stood takes its old size back and is marked dont_touch, a start cell that was pushed goes back to its place, and the repair runs again, because no start cell may move; up to 12 rounds, and the stage stops if any cell of its start moved. The repair makes room for a new buffer by shifting the cells beside it, start cells too, so the second stage (``ECO_SETTLE_PUSHED``) legalizes the new and resized cells around the locked start cells as soon as it puts pushed start cells back. Without that, one start cell of the closed frozen database was shifted by 0.96 um in every round and the stage stopped after its eighth.
2. They list every added and resized cell in ``6_split.changes`` or ``6_final.changes``.
3. They remove the wires of every net on a new or resized cell, end the incremental global route, route in detail, fill the rows and join the supplies.

The second stage runs in rounds, as the levels' closure stages do (specification, Revision B, Closure). Each round's routed DEF is extracted as the split database was and timed again, because the incremental route also moves nets whose cells did not change, and a round whose setup at the slow corner is under 0.006 ns (``ECO_SETUP_FLOOR``, the specification's zero plus the router's spread against sign-off) starts the next round from its result, up to four. The ECO database passes in its first round: the check reads +0.031 ns and sign-off +0.034 ns, where the stage's own timer had read +0.153 ns before routing.

``make eco-count`` then runs ``eco/eco_count.py``, which compares the ECO's DEF with the frozen DEF. It prints the added, removed and resized standard cells against the budget of 5% of the frozen design's standard cells, and the same count for the kit update (frozen to split) and the Liberty repair (split to final), and the banned instances left. It exits with 1 when the total or the banned count is over or a macro changed. ``make eco-count-test`` shows it refusing the cases in ``tests/cases/eco_count`` and the frozen DEF itself.

Sign-off of the ECO
-------------------

The figures of this section were taken with the platform's cell Liberty (0.1.3), which sign-off of the ECO database read up to release 1.1. Those of the newer Liberty follow in "Cell Liberty 0.1.4".

Sign-off of the ECO database with the updated rules under the kit's file name writes ``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF`` into its slow, typical and fast parasitics and gives 625.3, 558.3 and 491.3 pF of wire capacitance at these corners. Its slack is the what-if's (runs record "ECO sign-off at corner RC"):

================================  =======================  =======================
Figure (ns)                       Frozen, kit rules        ECO, updated rules
================================  =======================  =======================
Setup WNS, func, slow             +0.569                   +0.567
Setup, register to register       +0.612                   +0.647
Hold WNS, func, fast              +0.071                   +0.071
Hold WNS, func, slow              +0.316                   +0.316
Setup WNS, func, typical          +0.943                   +0.942
================================  =======================  =======================

The ECO's first sign-off named the updated rules ``rcx_patterns.rules``, so every corner was timed at nominal RC. Its +0.830 ns between registers against the frozen +0.612 ns was not like with like. The split took the frozen worst path, through three four-input gates, from +0.612 to +1.28 ns, so the CORDIC path of solver 0 became the worst. The updated rules take 0.06 ns from that path at corner RC, and nominal RC had given it about 0.16 ns back.

Cell Liberty 0.1.4
------------------

The kit update takes its banned cells from the PDK, whose cell Liberty is revision 0.1.4, while the flow platform's copy is revision 0.1.3. The newer revision gives every input pin a range of capacitance, which widens the spread between early and late arrivals (runs record "Liberty revision what-if"). Release 1.1 timed the ECO database with 0.1.3, and with 0.1.4 it missed setup at the slow corner on the ingest window multiplier and hold at the fast corner on four ports. The ECO database is now signed off with 0.1.4 at all three corners, and the second ECO stage closes it (runs record "ECO closure on the PDK's cell Liberty"). The sign-off figures of the ECO database, in ns:

===============================  ======================  ======================  ======================
Figure                           Release 1.1, 0.1.3      Release 1.1, 0.1.4      Release 1.2, 0.1.4
===============================  ======================  ======================  ======================
Setup WNS, slow                  +0.280                  -0.145                  +0.044
Hold WNS, fast                   +0.069                  -0.049                  +0.026
Changed cells                    794 (1.61%)             794 (1.61%)             822 (1.66%)
===============================  ======================  ======================  ======================

The middle column is the what-if of release 1.1, and the last is sign-off of the closed database. Timed with 0.1.3 as a what-if, the closed database gives +0.466 ns of setup and +0.097 ns of hold, so it meets timing with either revision. The frozen database keeps 0.1.3, with which it is signed off, and its misses with 0.1.4 (setup -0.033 ns, hold -0.053 ns) stand as a risk of that database alone.


Metal revision 2
----------------

Metal revision 2 (``bragg_f_eco``) is a functional change made on revision F's routed database in metal and vias alone. ERRORS is cleared when it is read, and the ID register reads 2 in bits [15:8] (interface document, section Metal revision 2). Revision F's RTL, model, testbench and cases stay as they are, so that make still rebuilds revision F. The change is kept as patches, which make applies to copies under ``build/metal``, and as a script that reconnects revision F's spare cells and reroutes only the nets that it changes.

======================================  ==================================================================================
File                                    Contents
======================================  ==================================================================================
``eco/metal/rtl.patch``                 The input ``read_valid``, the read clear and the ID in ``bragg_ingest_registers.sv``, and ``readback_valid`` passed to it in ``bragg_ingest.sv``
``eco/metal/model.patch``               The ID and the read clear in the model, and the new run ``clearing`` of the case generator
``eco/metal/tb.patch``                  The directed run ``clear_on_read`` of the top-level testbench
``eco/metal/design.json``               Revision F's file list with the two patched copies, and the ten runs
``eco/metal/metal.mk``                  The make targets below
``eco/metal/metal_eco.tcl``             The ECO script on the routed database: finds the registers, maps the change onto the spares
``eco/metal/metal_route.tcl``           The held-layer route: every other net fixed, the changed nets routed below Via4
``eco/metal/metal_held_final.tcl``      Database, netlist and net report of the held-layer route
``scripts/metal_splice.py``             Prunes each changed net's wire to the pins it keeps, and splices the route into the patched DEF
``eco/metal/metal_timing.tcl``          Slack of the new paths on the ECO's extracted wires
``tests/faults/metal/``                 Planted faults, as patches against the patched copies
``tests/unit/metal/tb_registers.sv``    The register file's testbench
======================================  ==================================================================================

Each patch is applied after a dry run and with no fuzz, so a patch that no longer fits its base stops the build. ``make metal-copies-test`` shows the RTL patch refused on a base whose count line has changed.

Running the ECO
~~~~~~~~~~~~~~~

You run the targets in this order. Revision F's closed database (``make f-final``) and the updated kit (``make eco-kit``) must exist first.

===========================  ==========================================================================================
Target                       What it does
===========================  ==========================================================================================
``metal-copies``             Copies the two RTL files that change, the model and the testbench into ``build/metal`` and patches them
``metal-cases``              Regenerates every case of revision B with the patched model and compares them with the committed ones. It fails unless exactly the expected files change and the workload's files are byte-identical. ``metal-cases-test`` shows it refusing a workload record with one changed digit
``metal-bench``              Runs the ten runs of the patched testbench on the patched RTL
``metal-unit``               Runs the register file's testbench, which drives an error and a read in the same cycle
``metal-faults-test``        Applies each planted fault to a copy and fails unless some run fails for every fault
``metal-synth``              Synthesizes the patched RTL on its own, as the reference of the equivalence check
``metal-equivalence``        Proves that netlist equal to the patched RTL
``metal-eco``                Runs ``eco/metal/metal_eco.tcl`` on revision F's closed database, prunes the changed nets' wire, routes them with every other net fixed and Via4 blocked around them, splices the route into the patched DEF, and writes the ECO's database, DEF, netlist, ``spares.csv`` and ``nets.csv``. ``METAL_ECO_ROUTE = router`` gives the first version's incremental route on the whole database instead
``metal-final``              Merges the GDS and copies the views to ``build/bragg_f_eco/final``
``metal-timing``             Extracts the ECO's wires with the updated rules, spreads them to the slow and fast corners, and reports the setup and hold slack through every new net in ``new_paths.csv``
``metal-masks``              Compares revision F's GDS with the ECO's layer by layer and lists the masks that changed. ``gds-layers-test`` shows the compare failing on one Metal5 rectangle and on a cut file
``metal-trace-compare``      Runs every run of revision F on revision F and on metal revision 2 and compares their port traces. Only the value of a readback of 0x00 or 0x10 may differ. ``metal-trace-compare-test`` shows it failing on readbacks one cycle late and on a changed readback of 0x11
===========================  ==========================================================================================

Sign-off of the ECO is ``signoff run signoff/bragg_f_eco.toml``, which reads the patched copies, the cases under ``build/metal`` and the views under ``build/bragg_f_eco``, and checks the four zero cell counts and the frozen table against revision F's routed database (specification, Metal revision 2).

Testbench changes
~~~~~~~~~~~~~~~~~

The released testbench takes every expected record from the case files and holds no value of ERRORS or ID of its own, so the regenerated cases carry the new readbacks and no expectation of the released runs changes. The patch adds the directed run ``clear_on_read``, which builds its stimulus and expected readbacks from the interface document and reads no case file. You start it with ``+test=clear_on_read`` and the clock period alone.

Line numbers are those of the released testbench. An inserted block follows the line given.

===========  ==================================================================  ==================================================================
Lines        Change                                                              Reason
===========  ==================================================================  ==================================================================
after 28     Constants of the directed run: its name, a watchdog of 400,000      The directed run has no stimulus file to carry these figures. The
             cycles, the ID value (0x4252_0200 with NUM_SOLVERS in bits          reset length and the edge of the first access are those of the
             [7:0]), the addresses of ID and ERRORS, a reset of 8 cycles, the    interface document's reset section
             first access at edge 4 after the last edge with ``rst_n`` low,
             and 65,537 errors for the saturated count
after 100    Variables ``directed``, ``case_name`` and ``record_notes``          The run's mode, the case in progress and a note for each expected
                                                                                 readback
216 to 217   The record mismatch message ends with the expected record's note    A wrong readback of the directed run names its case and the rule
                                                                                 that it breaks. The released runs have empty notes, so their
                                                                                 messages are unchanged
after 381    Tasks ``register_header``, ``start_case``, ``read_register``,       A read queues its expected readback before it is sent, so the
             ``read_lost``, ``send_malformed``, ``check_next_edge`` and          released record, order and 16-cycle checks judge it
             ``clear_on_read``
401 to 403   The three ``$readmemh`` calls are skipped in the directed run,      The directed run has no case files, and a missing file must not
             after ``directed`` is set from the run's name                       depend on how the simulator treats it
after 410    The directed run's watchdog replaces the one from the stimulus      Without a stimulus file the watchdog would be zero cycles
             file
423          The directed run calls ``clear_on_read`` in place of ``drive``      Every other run drives its stimulus file as before
===========  ==================================================================  ==================================================================

Every malformed packet of the directed run is a single beat without markers and with ``s_axis_tlast`` high. Its cases are the following:

===============================  ===========================================================================  ===============
Case                             Stimulus                                                                     Readbacks
===============================  ===========================================================================  ===============
ID                               Read of ID                                                                   0x4252_0202
Two reads in a row               3 errors, two reads of ERRORS at full rate                                   3, 0
Other accesses                   2 errors, reads of the eight addresses one bit from 0x10, a write of         3
                                 ERRORS, a read of ERRORS
Errors beside the clearing edge  An error just before a read of ERRORS, an error at the first edge after      1, 1, 0
                                 its clearing edge, then two reads
Read with ``s_axis_tlast`` low   2 errors, a read of ERRORS with ``s_axis_tlast`` low, a second read header   3
                                 ending that packet, a read of ERRORS
Reset before the readback        4 errors, a read of ERRORS whose readback edge samples ``rst_n`` low, a      0, then 1
                                 read of ERRORS as the first access after the reset, an error, a read
Reset before the clearing edge   4 errors, a read of ERRORS with ``rst_n`` falling in the next cycle, an      1
                                 error as the first access after the reset, a read
Reset after the readback         5 errors, a read of ERRORS with ``rst_n`` falling after its readback         5, then 0
                                 leaves, a read as the first access after the reset
Saturated count                  65,537 errors, a read, an error at the first edge after it, two reads        0xFFFF, 1, 0
===============================  ===========================================================================  ===============

The run takes 131,483 cycles, most of them in the saturated count.

Planted faults
~~~~~~~~~~~~~~

``make metal-faults-test`` applies each fault to a copy of the patched RTL, runs the runs configuration, clearing and clear_on_read of the patched testbench and the register file's testbench, and fails unless some run fails for every fault. A fault counts as caught only when a run that was built and started fails.

=========================  =====================================================  ==============================================
Fault                      Change                                                 Caught by
=========================  =====================================================  ==============================================
``clear_stuck_zero``       The clear never fires                                  configuration, clearing, clear_on_read and the register file's testbench
``clear_wrong_address``    The clear decodes 0x11 (CELLS) in place of 0x10        configuration, clearing, clear_on_read and the register file's testbench
``clear_loses_error``      The clear acts on the flip-flops' inputs after the     The register file's testbench only
                           increment, so an error at the clearing edge is lost
=========================  =====================================================  ==============================================

``clear_loses_error`` changes nothing at the block's ports, because a beat is accepted at most every second cycle and no malformed packet can be counted at the clearing edge. Only the register file's testbench, which drives ``error`` and ``read_valid`` in the same cycle, tells it from the patch. It is also the form that the timing plan rules out, so the register file's testbench is part of the ECO's tests.

ECO script
~~~~~~~~~~

``eco/metal/metal_eco.tcl`` works on revision F's closed database and finds every object by query. It applies these rules:

1. It finds the 16 flip-flops of ERRORS, the readback's address and valid registers and the record register by a name query, and stops if a bit is missing or has more than one register.
2. It splits the loads of each count bit. Those inside the count's own data cone (the increment and the saturation) are its feedback, and the rest read it back.
3. It decodes the read of ERRORS (address 0x10 and readback valid) with an AND tree of two-input spare NAND and NOR gates near the count register, and inverts one input where the polarities of a pair differ. It takes each input from the copy of the signal, behind buffers or inverters, that is nearest and has fewer than 8 loads.
4. It takes the clear off each feedback with the spare nearest the count bit, by the way round any macro between them, among four forms: an AND with the low-true clear, a multiplexer whose other input stays tied low, or a NAND or AOI with the low-true clear followed by an inverter of the same cluster.
5. It drives the clear's loads through spare buffers in groups of at most four, grouped by place.
6. It clears bit 8 and sets bit 9 at the record register's inputs on a read of 0x00, with a second decode of the same form, an AND and an OR. This is exact because bits 8 and 9 of a record come only from a readback. Since the reset mends the record register's data input also takes the ``rst_n`` pin, so that it loads zero at an edge that samples the pin low; the second decode therefore ANDs in the nearest copy of ``rst_n`` behind its input buffer (the pin's own net is dont_touch), and bit 9 loads ``rst_n & (data | id)``, bit 8 ``rst_n & data & ~id``.
7. It stops if any cell was added, removed, resized or moved.
8. It removes the wires of the changed nets only, routes them again with guides on Metal2 to Metal4, and leaves every other net as routed.

Every spare is taken by the length of the way from the point it serves, round the corners of any macro that lies between: a macro blocks Metal1 to Metal4, and the change adds no Via4, so a spare across a macro from its nets cannot be reached otherwise. A spare's pins are freed from their ties only where the ECO joins them. The script lists each spare used, its purpose and its distance from the logic that it joins in ``spares.csv``, and each changed net with its pins and wire length in ``nets.csv``. The detailed router's top layer stays Metal5, because a lower one would reroute every net that has wire on Metal5. A net that only gains a load keeps its wire (``METAL_ECO_KEEP_WIRES``), and a copy with wire on a held layer counts 300 um farther when an input is picked (``METAL_ECO_HELD_PENALTY``). ``make metal-masks`` shows whether Metal5 and the other held layers stayed unchanged.

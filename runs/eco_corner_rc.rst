ECO sign-off at corner RC
=========================

The ECO's first sign-off (runs record "Kit update ECO on the frozen routed database") took the updated extraction rules from ``build/eco/kit/rcx_patterns.rules``. Sign-off extracts IHP designs once and writes the slow and fast parasitics at 1.12 and 0.88 times the extracted capacitance, but only when the rules file is named ``IHP_rcx_patterns.rules``. The ``*C_UNIT`` lines of the two runs' parasitics show it::

    frozen, kit rules         slow *C_UNIT 1.12 PF   typ *C_UNIT 1 PF   fast *C_UNIT 0.88 PF
    ECO, rcx_patterns.rules   slow *C_UNIT 1 PF      typ *C_UNIT 1 PF   fast *C_UNIT 1 PF

So the ECO was timed at nominal RC at every corner and compared with a frozen design timed at maximum and minimum RC.

Fixes
-----

``eco/kit_update.py`` now writes the updated rules under the kit's file name, as ``build/eco/kit/openrcx/IHP_rcx_patterns.rules``, and ``signoff/bragg_eco.toml`` names that file at all three corners. The what-if applies the same factors to its own extraction (``ECO_SPREAD``).

The updated rules now also raise the neighbour's coupling beyond minimum spacing. On Metal2 to Metal5 the kit's tables keep it in the fringe column from 0.42 um on, and the part of each fringe value above the table's smallest fringe value is raised by 15%. That changes 580 fringe entries besides the 58 coupling entries (derivation in the document "Late kit update", section "Extraction rules").

Run with the kit's rules, the what-if first gave 0.274 ns of setup slack on the frozen database where sign-off gives 0.569 ns. It read the PDK's cell Liberty (revision 0.1.4), while the layout flow and sign-off read the platform's copy (revision 0.1.3). The what-if and ``eco/eco.tcl`` now read the platform's copy. The what-if with the kit's rules then gives sign-off's figures exactly (0.569, 0.071, 1.144 and 0.316 ns). ``make eco-kit eco-final`` rebuilt the ECO with this Liberty. It split the same 390 gates (780 changes, no start cell moved, no router violation), but the input order of some splits and the places of some first stages changed, so sign-off was run again on the rebuilt database.

Sign-off
--------

``signoff run signoff/bragg_eco.toml -j 4 --out build/signoff/eco_rc``, on the rebuilt ECO database in the working tree, took 34 minutes. Its parasitics carry ``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF``, and its corners check notes::

    note: slow_1p08V_125C takes the project's own build/eco/kit/openrcx/IHP_rcx_patterns.rules as given
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  slack        42 of 42 items passed, 168 s
    PASS  frozen       6 of 6 items passed, 182 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_trailer_latency_cycles
    SIGNOFF FAIL bragg_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed. The record fails on the testbench's new trailer latency figure, which only a run with ``--record`` writes, and no such run was made. A run before the ECO was rebuilt, on the database that the PDK's Liberty had made, gave +0.567 ns setup, +0.653 ns between registers and +0.071 ns hold. Its goals check failed on the trailer latency figures, which the testbench of that moment did not yet print.

==================================  ====================  =====================  =====================
Figure                              Frozen, kit rules     ECO, first sign-off    ECO, this run
==================================  ====================  =====================  =====================
Rules                               kit                   coupling at 0.21 um    with the fringe part
``*C_UNIT`` slow, typical, fast     1.12, 1, 0.88         1, 1, 1                1.12, 1, 0.88
Wire capacitance, typical (pF)      521.4 (what-if)       550.1                  558.3
Setup WNS, func, slow (ns)          +0.569                +0.572                 +0.567
Setup, register to register (ns)    +0.612                +0.830                 +0.647
Hold WNS, func, fast (ns)           +0.071                +0.076                 +0.071
Hold WNS, func, slow (ns)           +0.316                +0.307                 +0.316
Clock skew, port skew (ns)          not read              0.121, 0.074           0.128, 0.075
==================================  ====================  =====================  =====================

The frozen column is ``signoff run signoff/bragg.toml --only slack`` on the frozen database. The worst setup path is the reset input to ``s_axis_tready`` in each run.

The 0.22 ns between registers
-----------------------------

The frozen worst path between registers runs from ``g_solver[1].u_solver.two`` to ``u_mac.a1_in[1]`` through ``_05665_`` (sg13g2_nor4_1), ``_10759_`` and ``_10776_`` (sg13g2_nand4_1). At the slow corner the two nand4 gates drive loads of 44 and 57 fF with output slews of 0.82 and 1.08 ns, so the path grows nearly in proportion to the capacitance. On the frozen database with the updated rules the what-if gives it +0.131 ns, 0.48 ns less than with the kit's rules. The ECO puts the latest input of each of these gates on a two-input second stage. In the rebuilt database the worst path to ``a1_in[1]`` (from ``step[4]``) has +1.282 ns, with slews of 0.49 and 0.57 ns at the two second stages, so it left the list.

The worst path between registers is now ``g_solver[0].u_solver.step[1]`` to ``u_cordic.x[27]``, which holds no split gate. The what-if gives it:

==========================================  =======
Database and rules, corner RC               Slack
==========================================  =======
Frozen, kit rules                           +0.719
ECO, kit rules                              +0.705
ECO, coupling at 0.21 um only               +0.672
ECO, updated rules                          +0.647
==========================================  =======

The first sign-off's +0.830 ns on that path was therefore about 0.16 ns of nominal RC at the slow corner. Like with like, the ECO gains 0.035 ns between registers, because the split removed the frozen worst path, and the update costs the new worst path 0.058 ns. The 14 ps between the frozen and the ECO database with the kit's rules were not traced.

What-if figures
---------------

``make eco-whatif`` on the frozen and on the ECO database, with ``ECO_RULES`` set to each set of rules (the rules without the fringe part were written by the script of commit a04cede into ``build/ecokit``). Capacitance is the nominal sum over all nets::

    whatif: figure               kit    scaled    change        (frozen, updated rules)
    whatif: setup_slow_ns      0.569     0.131    -0.438
    whatif: hold_fast_ns       0.071     0.071    -0.000
    whatif: total_cap_pf     521.429   557.429   +36.000
    whatif: figure               kit    scaled    change        (ECO, updated rules)
    whatif: setup_slow_ns      0.568     0.567    -0.001
    whatif: hold_fast_ns       0.071     0.071    -0.000
    whatif: total_cap_pf     522.231   558.274   +36.043

=================================  ==============  ==============  ==============
Rules                              Frozen (pF)     ECO (pF)        ECO setup (ns)
=================================  ==============  ==============  ==============
Kit                                521.4           522.2           +0.568
Coupling at 0.21 um only           549.2 (+5.3%)   550.1 (+5.3%)   +0.568
With the fringe part               557.4 (+6.9%)   558.3 (+6.9%)   +0.567
Fringe above the 0.21 um row's     not run         582.4 (+11.5%)  +0.553
=================================  ==============  ==============  ==============

The last row bounds the fringe part from above, with a copy of the script changed for that run alone. Its hold slack is +0.075 ns.

Checks
------

``make eco-test`` runs the new case ``tests/cases/eco_rules/coupling_gap.rules``, a Metal2 table with a coupling term at 1 um after a row without one at 0.5 um. The script refuses it with exit code 2. With the script of commit a04cede in a copy of the tree, ``eco-test`` failed on this case, because that script read the table and stopped later on a missing minimum-spacing entry, and the expected message did not appear. The what-if stops when ``ECO_SPREAD`` does not give two factors, as ``make eco-whatif ECO_SPREAD=1.12`` showed (``whatif: FAIL WHATIF_SPREAD must give the slow and the fast capacitance factor``).

Not checked
-----------

- This run was made in the working tree, without ``--record``, while other work on the RTL and the hand-off was uncommitted there. The recorded run is still to be made from a clean checkout.
- The ECO's hand-off parasitics still name ``build/eco/kit/rcx_patterns.rules``, which ``make eco-kit`` no longer writes. They must take ``build/eco/kit/openrcx/IHP_rcx_patterns.rules`` at 1.12, 1 and 0.88.
- Shift mode and the typical corner were not run in the what-if.

Kit update ECO on the frozen routed database
=============================================

The late kit update bans sg13g2_nand4_1, sg13g2_nor4_1, sg13g2_nor4_2 and sg13g2_dlygate4sd1_1 and raises the lateral coupling on Metal2 to Metal5 by 15%. It was taken into the frozen routed database by ``make eco-kit eco-final``, which runs ``eco/eco.tcl`` in the router on ``6_final.odb`` of the frozen flow and writes ``build/eco/final/bragg.{def,v,gds,png}``. ``build/flow`` is only read.

The frozen database held 301 sg13g2_nand4_1 and 89 sg13g2_nor4_1, and none of the other two cells. The script split each four-input gate into the two-level form of the document "Late kit update": the gate keeps its name and output net as sg13g2_nand2b_1 or sg13g2_nor2b_1, and a new sg13g2_nand3_1 or sg13g2_nor3_1 (the gate's name with ``_eco``) takes the three inputs with the most setup slack. The input with the least setup slack, at the slow corner with the scaled placement RC, goes to the second stage's plain input. Every second stage is narrower than the gate that it replaces, so it stays in the gate's place with the same orientation. All cells of the start were locked during legalization, so only the 390 first stages were placed, at most 14.3 um from their gate. The wires of the 2,206 nets on changed cells were removed, and the incremental global route and the detailed route closed with no violation. The router's log::

    eco: worst setup slack at the banned outputs 0.531 ns
    eco: split 390 four-input gates and swapped 0 delay gates
    eco: worst setup slack at the same outputs 0.568 ns
    eco: 0 start cells moved in legalization
    eco: 2206 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The split made no path worse at the ECO's own estimate, because the most critical input now passes one two-input gate in place of a four-input one. Neither setup nor hold was below zero after the split, so the script ran no timing repair, and no cell was resized or buffered.

``make eco-count`` compares the ECO's DEF with the frozen DEF::

    eco_count: 48576 standard cells at the start, 48966 after the ECO
    eco_count: added 390, removed 0, resized 390, 780 changes against a budget of 2428
    eco_count: 0 unchanged cells moved, 0 macros changed or moved
    eco_count: banned sg13g2_nand4_1 0, sg13g2_nor4_1 0, sg13g2_nor4_2 0, sg13g2_dlygate4sd1_1 0

Sign-off
--------

``signoff/bragg_eco.toml`` gives the slow, typical and fast corners the updated extraction rules. Sign-off then extracts with those rules (550.1 pF in all, against 521.4 pF with the kit's rules for the frozen design). The rules were written as ``rcx_patterns.rules``, and sign-off spreads IHP's rules to maximum and minimum RC only under the kit's file name, so this run timed every corner at nominal RC while the frozen design's slow and fast corners are at 1.12 and 0.88 times it. The two runs therefore do not compare like with like. The runs record "ECO sign-off at corner RC" repeats the sign-off with the spread applied.

The whole sign-off ran on the ECO database (``signoff run signoff/bragg_eco.toml -j 4 --out build/eco/signoff``, 35 minutes). Every check that applies passed except two::

    FAIL  frozen       6 of 7 items passed, 256 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bragg_eco: run once with --record, and commit it
    SIGNOFF FAIL bragg_eco (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

The configuration of that run excepted the filler cells from the frozen placement, but sign-off does not count fill, so the exception matched nothing. It was removed, and ``--only frozen`` then passed 6 of 6 items with 390 cells added, 390 resized, none removed or moved and 2,354 nets rerouted. The record needs a run with ``--record``, which was not made. Equivalence with the synthesized netlist, the RTL check, gate simulation, LVS, DRC (density left out, as in the frozen design's runs), antennas, IR drop and both modes' timing passed on the ECO database.

================================  ====================  ====================
Figure                            Frozen, kit rules     ECO, updated, nominal
================================  ====================  ====================
Setup WNS, func, slow (ns)        +0.569                +0.572
Setup, register to register (ns)  +0.612                +0.830
Hold WNS, func, fast (ns)         +0.071                +0.076
Hold WNS, func, slow (ns)         +0.316                +0.307
Banned instances                  390                   0
Changed standard cells            0                     780 of 2,428
Start cells moved                 0                     0
================================  ====================  ====================

The frozen figures come from ``signoff run signoff/bragg.toml --only slack`` on the current frozen database. The worst setup path at the slow corner is the reset input to ``s_axis_tready`` in both, which the ECO does not touch. Between registers the worst setup slack rose by 0.22 ns, mostly because this run's corners were at nominal RC. The frozen worst path (``g_solver[1].u_solver.two`` to ``u_mac.a1_in[1]``) runs through three of the split gates (traced in the runs record "ECO sign-off at corner RC"). The ECO database's clock skew is 0.121 ns, its port skew 0.074 ns, its power 17.3 mW and its static IR drop 0.05%.

Unchecked
---------

- The parasitics files of this run are the same at every corner (``*C_UNIT 1 PF``), because the updated rules had another file name than the kit's. Those of the frozen design's sign-off carry 1.12, 1 and 0.88. The runs record "ECO sign-off at corner RC" traces this and repeats the run.
- The updated rules of this run raise only the coupling to a neighbour one track away, so the update was understated for wider spacing. The rules now raise the neighbour's part of the fringe as well (same record).
- No banned delay gate was present, so the swap to sg13g2_dlygate4sd2_1 in ``eco/eco.tcl`` has not run on this design. The timing repair branch of the script did not run either.
- DRC density rules were left out, as in the frozen design's runs.

Recorded sign-off
-----------------

After the filler exception was removed and a goal of at most 5% changed cells was added to ``signoff/bragg_eco.toml`` (``eco_changed_pct``, the added, removed and resized cells over the frozen design's standard cells), the whole sign-off ran again with ``--record`` (``signoff run signoff/bragg_eco.toml -j 6 --record``, 27 minutes), and its figures went into ``runs/signoff.csv`` under ``bragg_eco``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  bench        10 of 10 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  crossings    3 of 3 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  corners      15 of 15 items passed, 147 s
    PASS  slack        42 of 42 items passed, 149 s
    PASS  frozen       6 of 6 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 302 s
    PASS  clocks       10 of 10 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 302 s
    PASS  sdc          20 of 20 items passed, 302 s
    PASS  macros       15 of 15 items passed, 393 s
    PASS  routing      6 of 6 items passed, 413 s
    PASS  power        3 of 3 items passed, 467 s
    PASS  gatesim      14 of 14 items passed, 545 s
    PASS  lvs          12 of 12 items passed, 596 s
    PASS  ir           2 of 2 items passed, 697 s
    PASS  equiv        6 of 6 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  mutants      2 of 2 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bragg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The goal reads 1.60% (780 changes over 48,576 frozen standard cells). This run was made in the working tree, not from a clean checkout.

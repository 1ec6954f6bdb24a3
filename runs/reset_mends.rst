Reset mends
===========

The reset mends change the RTL of every level (specification, Clocks, reset and test; design review, Review of the reset mends), so every level was laid out again and signed off with ``--record``. The layouts and checks ran in a clone of the project beside it, with ``build/`` linked to an empty folder and each level at its own pinned thread count, two to four lanes side by side on 15 cores. The layouts were built on commits febc0cf to c79acd7 as the faults below were found; the commits after each layout changed no input of it in effect, and the files were given one date so that make took them as built. A release run rebuilds them all from one commit, and has not been made.

Layout
------

The first layouts stopped or failed in eight places, each mended in the flow before the next attempt:

- Revision G's ready path script found no input of the ready gate that traces back to ``rst_n`` through buffers, because repair had put a pair of inverters on ``rst_n``, which now reaches the east port registers. The script now follows inverter pairs and removes the cells that drove the gate alone (revisions D and E's scripts).
- Revisions C and D's closure stage had resized cells out of place after its fourth legalization round. It now runs up to eight rounds, and a start cell of its own size that legalization pushed goes back to its place like a resized one.
- Revision C's recovery stage sized 1,833 cells down to +0.050 ns by its estimate, and the extracted database then read -0.327 ns at the slow corner (-1.042 ns in the second round). The closed database is now revision C's last.
- Metal revision 2's mapping refused bit 8 of the record register as cloned: a register without reset has a tie cell named after it. The script now looks at sequential cells only.
- The hand-off model check wanted a delay arc from ``clk`` to every output. The scan outputs, held low by ``test_mode`` in functional mode, have none; the check now refuses an arc to them.
- The repair of the frozen database's and revision C's flows remapped the scan outputs' AND and buffer into other gates, which the chain checks do not follow. Those two flows hold the cells from repair.
- Revision G's first sign-off found two solver nets 2% over the slow corner's slew limit of 2.507 ns. Its closure now buffers every net within 5% of the limit on the extracted wires (four nets), and the layout was made again from that stage.
- Revision G's global route report reads the router's last pass also when some edges have more wires than free tracks, which its first parse of the log refused.

Global routing ends with these overflows against revision E's layer adjustments, with detailed routing clean in every layout:

==========  ======================  ======================
Level       Released (tracks over)  Reset mends
==========  ======================  ======================
bragg_b     756                     2,641
bragg_d     1,801                   216
bragg_e     9,702                   7,032
bragg_f     5,728                   4,350
bragg_g     838                     12,764, 17 edges with more wires than free tracks
==========  ======================  ======================

Sign-off
--------

Each level's checks ran as ``make X-checks SIGNOFF_FLAGS=--record``, the sign-off command at ``-j 3`` (``-j 4`` for revision G). The figures below are the record runs' (``runs/signoff.csv``):

==============  ==================  =============  =============  ===========  ==========================================
Level           Verdict             Setup, slow    Hold, fast     power_mw     Failed
==============  ==================  =============  =============  ===========  ==========================================
bragg           SIGNOFF FAIL        -0.103 ns      +0.099 ns      17.368       slack, electrical, rtl, crossings, faults
bragg_eco       SIGNOFF FAIL        -0.035 ns      +0.024 ns      18.013       slack, rtl
bragg_b         SIGNOFF FAIL        -0.075 ns      +0.067 ns      18.557       slack, rtl
bragg_c         SIGNOFF FAIL        +0.065 ns      +0.026 ns      14.331       rtl; crossings in its first run
bragg_d         SIGNOFF FAIL        +0.020 ns      +0.026 ns      16.111       rtl
bragg_e         SIGNOFF FAIL        -0.908 ns      +0.026 ns      15.832       slack, goals, crossings
bragg_f         SIGNOFF FAIL        +0.093 ns      +0.041 ns      15.529       rtl
bragg_f_eco     SIGNOFF FAIL        +0.085 ns      +0.037 ns      15.530       equiv, rtl, crossings, frozen, routing, lvs, electrical
bragg_g         SIGNOFF FAIL        +0.085 ns      +0.041 ns      16.228       goals (184,080 nJ), rtl
==============  ==================  =============  =============  ===========  ==========================================

Two of the failures were the configuration's and were mended during the runs, and a third is the command's:

- crossings: the reset scheme admits the raw ``rst_n`` into synchronizer chains alone, and the east port and table-write registers now take it as data. Each configuration lists that crossing with its reason (scheme ``other``). Revision C's second run and a ``--only crossings,faults`` run on the frozen database pass it; the runs of the frozen database, revision E and metal revision 2 were made before.
- faults: the frozen database's planted trailer fault named the workload run as release 1.2's cases did; revision B's cases name it ``run/test=workload,cases=``.
- rtl: the random runs find HOLD2's macro pins different from the RTL in cycle 0 alone, before the first clock edge, on every level but revision E and metal revision 2, which fails it otherwise. HOLD2's request registers have no reset and take HOLD1's request, so their power-up value is free, and the check does not judge power-up state. A ``[[retimed]]`` entry for ``u_hold2.*`` did not change this on revision C's second run and was taken out. Revision E passes. This stands as a tool row in ``signoff/pending``; the equiv check of each netlist passes.

Revision B's and the ECO database's setup misses, revision E's setup and energy misses, revision G's energy miss, the frozen database's setup and slew misses and metal revision 2's faults are each one layout's result, and stand in ``signoff/pending`` with their figures.

Revision G's record run, excerpt::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    6 of 6 items passed, 56 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 659 s
    PASS  bench        15 of 15 items passed, 909 s
    PASS  parasitics   3 of 3 items passed, 982 s
    PASS  electrical   19 of 19 items passed, 988 s
    PASS  corners      15 of 15 items passed, 1039 s
    PASS  slack        42 of 42 items passed, 1070 s
    PASS  crossings    4 of 4 items passed, 1114 s
    PASS  routing      6 of 6 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 1244 s
    PASS  clocks       10 of 10 items passed, 1244 s
    PASS  constrained  19 of 19 items passed, 1244 s
    PASS  sdc          20 of 20 items passed, 1244 s
    PASS  coverage     3 of 3 items passed, 1245 s
    PASS  lvs          13 of 13 items passed, 1566 s
    PASS  power        3 of 3 items passed, 2560 s
    PASS  drc          3 of 3 items passed, 3092 s
    PASS  macros       19 of 19 items passed, 3097 s
    PASS  ir           2 of 2 items passed, 3183 s
    PASS  equiv        6 of 6 items passed, 3195 s
    PASS  gatesim      24 of 24 items passed, 3200 s
    FAIL  rtl          6 of 7 items passed, 3539 s
    PASS  mutants      2 of 2 items passed, 3774 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        6 of 7 items passed, 0 s
    PASS  faults       32 of 32 items passed, 491 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
            fail random: 17 differences from the RTL in 64 random runs of 20000 cycles: u_hold2.u_macro/A_ADDR[0] in cycle 0, u_hold2.u_macro/A_ADDR[1] in cycle 0, u_hold2.u_macro/A_ADDR[2] in cycle 0, u_
            fail workload_energy_nj: 1.8408e+05 (at most 1.814e+05)
    SIGNOFF FAIL bragg_g (not signed off): 28 passed; failed: rtl, goals; not applicable: frozen, rebuilt, levels, record

Reset arc check
---------------

``make X-reset-arcs-routed`` on each final layout with the slow corner's hand-off parasitics, clear arcs enabled. Every level passes: no output port or macro input pin is reached from ``rst_n`` through a clear. The classes that the check reports (worst slack in ns, endpoints reached through a clear, failing):

==============  =====================  =====================  =========================
Level           ``s_axis_tready``,     Clock-gate enables     Data of registers
                held by the pin                               without reset
==============  =====================  =====================  =========================
bragg           -6.658                 13, -6.590, 13         634, -7.859, 628
bragg_eco       -6.899                 13, -7.228, 13         634, -8.701, 634
bragg_b         -4.445                 13, -6.201, 13         644, -8.872, 623
bragg_c         -5.282                 25, -7.446, 25         633, -8.433, 629
bragg_d         -6.591                 25, -9.297, 25         686, -9.744, 686
bragg_e         -4.191                 25, -9.244, 25         706, -9.681, 706
bragg_f         -4.120                 25, -8.365, 25         728, -8.460, 728
bragg_f_eco     -4.123                 25, -8.377, 25         728, -8.462, 728
bragg_g         -4.679                 27, -7.812, 27         646, -8.285, 646
==============  =====================  =====================  =========================

Before the mends, revision G's synthesized netlist failed the check on 549 pins: ``m_rec_valid``, ``m_rec_data``, ``s_axis_tready`` and the request pins of all eight macros. The worst path of the data class on revision F runs from ``rst_n`` (6.56 ns with the clock's 2.56 ns) through the synchronizer's clear (7.97 ns), the reset tree (11.35 ns at a configuration register's clear), the window's address logic and into ``u_spec0.addr_q[7]``, 8.460 ns after its required time.

The clock-gate enables and the data inputs of the registers with and without reset are reached through the synchronizer's clear, a reset tree of about 3 ns at the slow corner and the registers' clears, and miss their setup by up to the figures above. A reset that falls 4.0 ns after an edge therefore leaves those inputs changing at the next edge, which the check reports and does not judge. The table-write registers take the ``rst_n`` pin on their data inputs through an AND, which holds them low before the clears arrive; the memories' request registers of SPEC and HOLD can load a partly cleared request (specification, Clocks, reset and test).

Not run
-------

- The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of one commit, on the mended head.
- A second layout of revisions B and E, of the frozen database with its ECO, and a mapping of metal revision 2 that takes the port registers' new data input.
- The full sign-off runs of the frozen database, revision E and metal revision 2 with the configuration's crossing entry.
- A simulation with delays of a reset that falls in the cycle of a table beat.

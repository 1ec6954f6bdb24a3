Reset mends
===========

The reset mends change the RTL of every level (specification, Clocks, reset and test; design review, Review of the reset mends), so every level was laid out again and signed off with ``--record``. The layouts and checks ran in a clone of the project beside it, with ``build/`` linked to an empty folder and each level at its own pinned thread count, two to four lanes side by side on 15 cores. The layouts were built on commits febc0cf to c79acd7 as the faults below were found; the commits after each layout changed no input of it in effect, and the files were given one date so that make took them as built. The second layouts of revisions B and E and metal revision 2's new mapping were built on commits 98f17ae to 9cdf3cb (section Second layouts), and the third layouts of the frozen database, its ECO and revisions D, E and G on commits bcf5da1 to 3a9acd4 (section Third layouts). Revision E's fourth layout, whose closure runs in rounds, was built on commit dd19637, and commit 6c619a9 builds it and every other layout alike (section Revision E's fourth layout: closure in rounds). A release run rebuilds them all from one commit, and has not been made.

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

Revision B's and revision E's setup misses and metal revision 2's faults were taken up in a second attempt (section Second layouts), and the frozen database's setup and slew misses, the ECO database's setup miss and revision E's and revision G's energy misses in a third (section Third layouts), and revision E's setup miss in its fourth layout. What is still missed stands in ``signoff/pending`` with its figures.

Second layouts
--------------

A second attempt took up the misses of the first record runs, each from its cause. The layouts ran in the same clone; the first records above stay as they were.

- Revision E's setup miss: the closure's repair reached +0.063 ns on the extracted wires, but 15 resized cells on the FFT's address path to the SPEC wrappers did not fit where they stood, and taking their sizes back left -1.016 ns (-0.908 ns in sign-off). The repair sizes cells in place and legalization then found each a free place beside it, with no start cell pushed; only the rule that no start cell may move, which the kit update's ECO needs, sent them back. Revisions B and E, which no frozen check holds, now let such a cell keep its nearby place (``ECO_RESIZED_MAY_MOVE``); revision B had lost its repair the same way (9 cells, -0.663 ns after the closure). A ``--only timing`` run of each in its own folder then met setup: revision E +0.015 ns and hold +0.027 ns, revision B +0.103 ns and +0.062 ns.
- Revision B's closure then kept a delay cell that its hold repair had put between the ``rst_n`` pin's input buffer and ``s_axis_tready``'s AND, and the reset arc check no longer saw the port as held by the pin, because it followed buffers only. It now follows delay cells too; its bad input still fails.
- Revision E's energy: a power recovery step in the closure (sizing down cells with slack to spare, then repairing setup again) added 1,064 cells and resized 1,865, and sign-off's power rose from 15.832 to 15.855 mW (179,860 nJ; ``--only timing,power,goals`` in its own folder). On revision G's routed database the same step sized nothing down (107.1695 and 107.1689 mW at the closure's default activity). The step was taken out again.
- Revision E's energy, second trial: revision F's clock tree cells (inverters and buffers no larger than ``sg13g2_buf_2``, which brought revision F within its goal) in revision E's flow, laid out in a scratch clone from the same commit. A ``--only timing,power,goals`` run in its own folder read 15.564 mW (176,553 nJ, within the goal of 177,700) and hold +0.055 ns, but setup -0.205 ns at the slow corner from ``rst_n`` to ``u_output.m_rec_data[26]``, where the closure had read +0.058 ns. It was not taken into revision E's flow: a closure of that path and a new record run did not fit in this attempt.
- Metal revision 2: the decode of an ID read now ANDs in a copy of ``rst_n``, so that record bit 9 is ``rst_n & (data | id)`` and bit 8 ``rst_n & data & ~id``, the patched RTL's next states; the pin's own net is dont_touch, so the nearest copy behind its input buffer is taken. The first remap still left 48 violations in the held-layer route, all on one net: ERRORS bit 11's feedback gate had been taken below HOLD0 while the bit's wire runs above it, and with no new Via4 the router could not get round the macro. The spares are now chosen by the length of the way round any macro between, and the route of all 191 changed and released nets ends with no violation. ``make metal-masks``: Via4, Metal5, TopVia1 and TopMetal1 unchanged. The mapping takes 58 spares and changes 131 nets.
- The frozen database: a closure stage on its routed layout, timed with the kit's cell Liberty 0.1.3, met setup (+0.101 ns before routing; a ``--only timing`` run in its own folder passed slack) and a hook buffered the nets near the slew limit, but the kit update's ECO on the closed database then stopped: from round 6 on, one start cell (``load_slew13294``) stood 0.96 um from its place after every round, with no resized cell left out of place. A firm or fixed status of the start cells during legalization, or setup repair without cell moves, changed no figure of the run, so what moves the cell was not found in the time, and both stages were taken out. The frozen database and its ECO keep the layouts of their first record runs, which the make rules rebuild: the ECO's final DEF has the same components as its record run's.
- Revision G's energy: against release 7.0 its clock network takes 3.791 mW (3.284) and its logic 4.816 mW (4.328). The control unit stands in the strip between HOLD0 and PAT (mean x 1,054 um; revision F's at 1,904 um), with 1,182 solver cells beside it, where global routing overflows most (the tightest area at 676.8, 374.4 um). A density limit of 35% on that strip, tried through global route in a scratch clone, gave 10,162 tracks over against 12,764 and was not pursued. The miss stays open.

Revisions C, D and F and revision G keep their first record runs: the closures of C, D and F, run again with the present closure script into scratch folders, write DEFs equal to their builds', and revision G's rebuilt layout has the same components as its record run's.

The second record runs, each ``make X-checks SIGNOFF_FLAGS=--record`` on its new layout, the sign-off command at ``-j 3`` (``runs/signoff.csv``):

==============  ==================  =============  =============  ===========  ==========================================
Level           Verdict             Setup, slow    Hold, fast     power_mw     Failed
==============  ==================  =============  =============  ===========  ==========================================
bragg_b         SIGNOFF PASS        +0.103 ns      +0.062 ns      18.554       none; 30 checks passed
bragg_e         SIGNOFF FAIL        +0.015 ns      +0.027 ns      15.832       rtl (HOLD2's pins in cycle 0); goals open (179,590 nJ)
bragg_f_eco     SIGNOFF FAIL        +0.077 ns      +0.011 ns      15.532       rtl (HOLD2's pins in cycle 0); 30 checks passed, frozen among them
==============  ==================  =============  =============  ===========  ==========================================

Revision B's first run on its second layout had read the row ``bragg_b:slack`` before the row was taken out, and its slack check failed on that row alone, so the run was stopped and made again. The RTL check's miss on HOLD2's pins came and went between layouts of the same RTL: revision E's first layout passed it and its second fails it, revision B's first failed it and its second passes it, and metal revision 2 shows it now that its own difference is mended. Revision E and metal revision 2 now have the tool row too, with which these two runs' failures are all listed; neither was run again with it.

Revision B's second record run, excerpt::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  placement    3 of 3 items passed, 140 s
    PASS  crossings    4 of 4 items passed, 162 s
    PASS  grid         7 of 7 items passed, 361 s
    PASS  bench        11 of 11 items passed, 414 s
    PASS  parasitics   3 of 3 items passed, 482 s
    PASS  electrical   19 of 19 items passed, 483 s
    PASS  corners      15 of 15 items passed, 483 s
    PASS  slack        42 of 42 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 575 s
    PASS  lvs          12 of 12 items passed, 830 s
    PASS  power        3 of 3 items passed, 1003 s
    PASS  routing      6 of 6 items passed, 1368 s
    PASS  constrained  19 of 19 items passed, 2050 s
    PASS  exceptions   3 of 3 items passed, 2051 s
    PASS  clocks       10 of 10 items passed, 2051 s
    PASS  sdc          20 of 20 items passed, 2051 s
    PASS  ir           2 of 2 items passed, 2649 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  macros       15 of 15 items passed, 2713 s
    PASS  equiv        6 of 6 items passed, 2907 s
    PASS  gatesim      16 of 16 items passed, 2971 s
    PASS  rtl          7 of 7 items passed, 3268 s
    PASS  mutants      2 of 2 items passed, 3300 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 156 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bragg_b: 30 passed; not applicable: frozen, rebuilt, levels, record

Metal revision 2's second record run, excerpt::

    PASS  frozen       10 of 10 items passed, 312 s
    FAIL  rtl          6 of 7 items passed, 3347 s
            fail random: 17 differences from the RTL in 64 random runs of 20000 cycles: u_hold2.u_macro/A_ADDR[0] in cycle 0, u_hold2.u_macro/A_ADDR[1] in cycle 0, u_hold2.u_macro/A_ADDR[2] in cycle 0, u_
    SIGNOFF FAIL bragg_f_eco (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, record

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

Third layouts
-------------

A third attempt took up the misses that the second left open: the frozen database's setup and slew, its ECO's setup, the energy goals of revisions E and G, and revision D's setup margin under the plan's 0.044 ns. It ran in the same clone, on commits bcf5da1 to 3a9acd4; the record runs below are of these layouts. The first and second records above stay as they were.

The frozen database and its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The closure stage of the second attempt came back into the frozen database's flow unchanged. On the extracted wires it took setup from -0.103 to +0.101 ns and buffered the two nets near the slew limit, adding 2 cells and resizing 1. A ``--only timing`` run of sign-off in its own folder read setup +0.101 ns and hold +0.099 ns, and passed electrical.
- The kit update's ECO on the closed database had stopped with ``load_slew13294`` (``sg13g2_buf_8``) 0.96 um from its place after every round. The ECO's repair stage was run again in a scratch clone with the cells beside that one printed in each round. Legalization moved no cell in the failing round (total displacement 0.0 um); the repair had placed a new ``sg13g2_inv_2`` (``rebuffer18070``) at 359.52 um, beside the buffer at 360.48 um, and shifted the buffer by two sites to make room. Put back, the buffer overlapped the inverter, and the next repair shifted it again. With ``ECO_SETTLE_PUSHED``, which the kit update's repair stage now sets, the new and resized cells are legalized around the locked start cells as soon as pushed start cells are put back. The stage then ended in its eighth round with no start cell moved.
- A ``--only timing,frozen`` run on that ECO database passed frozen and electrical and read setup -0.049 ns on five of solver 0's endpoints (``less12`` to ``value_two[20]``), where the stage's own timer read +0.053 ns. The stage now aims at 0.15 ns (``ECO_SETUP_MARGIN``): it ended in its fifth round with 677 cells added and 187 resized, 1,721 changes of the budget of 2,696 in all, and the same run passed slack, electrical and frozen. The closure stages may now run up to 12 rounds; none of the other levels' stages ran more than 8.

Revision E
~~~~~~~~~~

- The trial of the second attempt, revision F's tree cells in revision E's flow, had met ``rst_n`` to ``m_rec_data[26]`` by 0.058 ns in its closure and missed it by 0.205 ns in sign-off. Its database, timed again in the router with the closure's constraints, read +0.097 ns on that path: the layout counted the late budget of ``rst_n`` from the mean clock arrival at slow, 2.942 ns, and sign-off from its reference register's late arrival, 3.233 ns. With both late budgets of the ready path counted from that arrival (``layout_ports_reference.sdc``, ``close_reference.sdc``), the same database read -0.194 ns, as sign-off does.
- With the tree cells and these budgets, the closure took the extracted setup from -1.477 ns (the FFT's slot count to ``u_spec0.addr_q[6]``, as in the first layout) to +0.052 ns with 168 resized and 30 added cells. A ``--only timing,power,goals`` run in its own folder read 15.756 mW, 178,730 nJ against at most 177,700, and setup -0.005 ns on one endpoint. Against revision F's record run, the power by instance (sign-off's) was 0.227 mW higher, most of it in cells that repair had added or remapped (the ``load_slew``, ``rebuffer`` and ``remap`` cells, +0.27 mW) and in solver 0's multiplier unit (+0.10 mW). The placement showed why: both bearing scans stood at band B's east end beside the output sequencer, solver 1's 1.4 mm from the rest of it. A scan exchanges its partial sums with its own solver at every bearing (81 nets in the floorplan's netlist) and sends only its final bearings to the output sequencer (31 nets).
- With band B split at the south row's west edge, solver 0 and the cells that connect only to it west, solver 0 kept its scan beside it, and solver 1's scan stood about 700 um east of the rest of it. The same run then read 15.549 mW, 176,382 nJ, within the goal, setup +0.037 ns and hold +0.022 ns. Global routing ended 12,953 tracks over, against 7,566 without the split, every edge with free tracks.

Revision G
~~~~~~~~~~

- Band B's region, split at PAT's middle with solver 0 west, placed each solver in one piece with its scan, and the control unit and PAT's wrapper east of the split over PAT. Global routing ended 7,382 tracks over, against 12,764, with 5.69 against 5.86 m of wire, every edge with free tracks; the tightest area is at PAT's north-west corner. A ``--only timing,power,goals`` run read 15.504 mW, 175,870 nJ against at most 181,400, setup +0.093 ns and hold +0.047 ns.
- The split's procedure was then moved into a file that revisions E and G share. Revision G's layout built again with it gave a routed DEF equal to the first.

Revisions B, C and F and metal revision 2 keep their records. The third attempt changed files that their flows read (the closure script, and revision E's floorplan script, which revision F includes), each only behind a setting that those levels leave off. The closures of C, D and F, run again from their routed databases with commit 4303833's files into scratch folders, wrote DEFs equal to their builds'; C's and D's had put pushed start cells back in four and two rounds. The later commits up to 3a9acd4 change only revision D's and revision E's own files.

Setup margins of revisions D and E
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan wants +0.044 ns of setup at slow from revisions B to G. Revision D's record run of the reset mends read +0.020 ns and revision E's third layout +0.037 ns.

- Revision D's worst paths ran from ``rst_n`` into the table-write registers (``u_ingest.table_data[43]`` +0.020 ns), which take the pin on their data inputs: its layout still counted the late budget of ``rst_n`` from the mean arrival. With the late budgets from the reference register, as revision E's (``constraints/revision_d/layout_ports_reference.sdc``, ``close_reference.sdc``), revision D was laid out again (commit 7df5300).
- Revision E's worst path ran inside solver 1, from the multiplier's accumulator into the CORDIC (+0.037 ns), where the closure had read +0.050 ns. Its closure was run again on the same routed database aiming at 0.09 ns, as revision F's does. It read +0.094 ns and resized 156 cells, and the record run's slack check then read -0.344 ns from the FFT's slot count to ``u_spec0.addr_q[6]`` on five endpoints, a path that crosses the middle row twice and read +0.102 ns after the closure at 0.05 ns. Its 13 cells stood in the same places with the same sizes in both databases, so the difference lies in the wires or loads of its nets after the closure's incremental route, which was not traced further. The record run was stopped after its slack check, the margin went back to 0.05 ns, and the closure at 0.05 ns, run again, wrote a DEF equal to the third layout's. Revision E keeps the third layout and its record run, +0.037 ns.

Revision E's fourth layout: closure in rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure at 0.09 ns was run again on the third layout's routed database in a scratch clone, and a ``--only slack`` run in its own folder read -0.3435 ns from ``u_fft.slot[2]`` to ``u_spec0.addr_q[6]``, as in the stopped record run. The same run on the closure at 0.05 ns read +0.1023 ns on that path. The path crosses the middle row four times, and four of its 14 nets run 800 to 1,300 um behind small gates. Timed in sign-off's extraction and constraints, the arrival grew by 0.433 ns and the setup time by 0.012 ns, all of it on those four nets:

=================================  ====================================  =====================  ===============  =========================
Net (driver)                       Routed length, 0.05 / 0.09 ns         Load, 0.05 / 0.09 ns   Stage delay      Changed at 0.09 ns
=================================  ====================================  =====================  ===============  =========================
``net118158`` (``sg13g2_a21oi_2``)   823 / 919 um                          225 / 265 fF           +0.268 ns        rerouted, cells unchanged
``_1693_`` (``sg13g2_nand2_2``)      1,015 / 1,015 um                      193 / 210 fF           +0.084 ns        neighbours rerouted
``net118556`` (``sg13g2_buf_1``)     978 / 1,028 um                        184 / 192 fF           +0.040 ns        rerouted, cells unchanged
``net118787`` (``sg13g2_buf_4``)     1,279 / 1,325 um                      327 / 299 fF           +0.070 ns        rerouted
=================================  ====================================  =====================  ===============  =========================

The stage delay counts the driver, the wire and the next gate's input slew; ``net118787``'s rise is in its wire to the D pin, whose slew went from 0.62 to 0.69 ns. Neither the driver nor the load of ``net118158`` or ``net118556`` was touched by the repair. A comparison of the routed nets in the DEFs before and after the stage found 724 nets changed where the repair had touched 436: global routing of the touched nets left 197 tracks over and rerouted the nets around them, and the detailed router moved further wires to make way. The closure timed its result on the extraction of the database before the stage, with estimates for the nets that it changed, and never on what it routed, so it read +0.094 ns. At 0.05 ns the same happened on a smaller scale: the stage read +0.050 ns, and the routed database +0.037 ns on solver 1's path into the CORDIC.

The closure stage now runs in rounds (``close_rounds`` in ``eco/eco.mk``). Each round's routed DEF is extracted with ``flow/handoff_spef.tcl`` as the stage's input was, and ``eco/eco.tcl``'s new stage ``check`` times it with the stage's constraints. A round whose setup at the slow corner is under the floor starts the next from its result, up to four; for revision E the floor is 0.05 ns, the specification's +0.044 ns plus the router's spread of 0.006 ns. The check read +0.037 ns on the third layout and -0.343 ns on the closure at 0.09 ns, sign-off's figures to 1 ps. ``make e-close-test`` shows it refusing a SPEF without one net and asking for another round under a floor of 1 ns.

Revision E's closure at 0.05 ns then ran two rounds (commit dd19637). Round 1 wrote the third layout's DEF again and read +0.037 ns. Round 2 resized ``g_solver[1].u_solver.u_cordic._2420_`` from ``sg13g2_a21o_1`` to ``sg13g2_a21o_2``, routed 4 nets again and read +0.054 ns. With commit 6c619a9's files the closure writes the same DEF.

The other closure stages, and the kit ECO's repair stage with a floor of 0.006 ns (the specification's zero plus the spread), now run in rounds too. Each was run again in a scratch build from its level's routed database with commit 6c619a9's files, passed in round 1 and wrote the same DEF as its record layout, so those levels keep their layouts and record runs:

==============  ==================  =======================  =====================  ======================================
Level           Stage's own timer   Routed check             Sign-off record        Sign-off's worst path
==============  ==================  =======================  =====================  ======================================
``bragg_b``     +0.103 ns           +0.102 ns                +0.103 ns              internal
``bragg_c``     +0.053 ns           +0.063 ns                +0.065 ns              internal
``bragg_d``     +0.059 ns           +0.060 ns                +0.053 ns              ``rst_n`` to ``m_rec_data[16]``
``bragg_f``     +0.091 ns           +0.107 ns                +0.093 ns              ``s_axis_tdata[77]`` to ``errors[15]``
``bragg_g``     +0.094 ns           +0.091 ns                +0.093 ns              internal
``bragg_eco``   +0.153 ns           +0.031 ns                +0.034 ns              internal
==============  ==================  =======================  =====================  ======================================

On internal paths the routed check reads within 3 ps of sign-off. On port paths it follows each level's closure constraints, which read revision D's ``rst_n`` path 0.007 ns and revision F's west input 0.014 ns better than sign-off; both levels still meet +0.044 ns in sign-off. The kit ECO lost 0.119 ns between its own timer and its routed database, the same cause as revision E's, and keeps its layout because its target is zero. The frozen database's closure stage keeps one round; its timer and sign-off both read +0.101 ns. Revisions F and G have spare cells, whose open outputs the timer lists as drivers without parasitics (1,120 and 1,148), so the check allows one for each open output beside the unrouted nets.

The views of revision E were written again from the fourth layout. ``make handoff-e-interface`` and ``handoff-f-interface`` wrote lists equal to the committed ones, and ``handoff-e-compare`` and ``handoff-f-compare`` pass: revision F stays a drop-in for revision E.

Revision E's fourth record run, ``make e-checks SIGNOFF_FLAGS=--record`` in the clone on commit dd19637's layout, the sign-off command at ``-j 3`` (``runs/signoff.csv``):

==============================  ======================  ======================
Figure                          Third layout            Fourth layout
==============================  ======================  ======================
Closure rounds                  1                       2
Cells added / resized           15 / 142                15 / 143
Closure's routed check          +0.037 ns               +0.054 ns
Setup WNS, slow                 +0.037 ns               +0.054 ns
Hold WNS, fast                  +0.022 ns               +0.022 ns
``power_mw``                    15.549                  15.549
``workload_energy_nj``          176,377                 176,378
Verdict                         SIGNOFF OPEN, rtl       SIGNOFF OPEN, rtl
==============================  ======================  ======================

Every check but rtl passed, slack, electrical, goals, ir, drc, lvs and faults among them. The RTL check failed as on the second and third layouts, on HOLD2's pins in cycle 0 alone, and its row in ``signoff/pending`` stands as the command's. The project's own checks of revision E passed, the reset arc check among them with the third layout's figures. Excerpt::

    PASS  slack        42 of 42 items passed, 1086 s
    PASS  ir           2 of 2 items passed, 2528 s
    PASS  drc          3 of 3 items passed, 2760 s
    PASS  equiv        6 of 6 items passed, 2887 s
    OPEN  rtl          6 of 7 items passed, 3282 s
            fail random: 17 differences from the RTL in 64 random runs of 20000 cycles: u_hold2.u_macro/A_ADDR[0] in cycle 0, ...
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       25 of 25 items passed, 334 s
    figures: ... power_mw=15.549 period_ns=8.8778 setup_slack_ns=0.05428 hold_slack_ns=0.022339 ...
    SIGNOFF OPEN bragg_e (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record

Interface lists
~~~~~~~~~~~~~~~

From the new views: revision E against revision D's new layout 1,181 of 2,094 arcs beyond 0.1 ns, revision F against the new revision E 684 (955 before, since revision E's tree now takes revision F's cells), revision G against revision F 804 (1,694 before), revision D against revision C 1,547 re-closure items, and revision B against the new ECO database 2,043. ``make handoff-d-compare``, ``handoff-e-compare``, ``handoff-f-compare`` and ``handoff-g-compare`` pass with them, and ``handoff-b-compare`` fails only on the clock pin's gate area (``bragg_b_dropin``). The models of ``s_axis_tready`` of both released databases now pass the hand-off check, so their rows went.

Record runs
~~~~~~~~~~~

Each level's checks ran as ``make X-checks SIGNOFF_FLAGS=--record`` (the frozen database's and its ECO's as the two halves of ``make top-checks`` side by side), the sign-off command at ``-j 3``, on the layouts above, with the open items of ``signoff/pending`` that the ``--only`` runs had left (``runs/signoff.csv``):

==============  ==================  =============  =============  ===========  ==================  ==========================================
Level           Verdict             Setup, slow    Hold, fast     power_mw     workload_energy_nj  Failed
==============  ==================  =============  =============  ===========  ==================  ==========================================
bragg           SIGNOFF OPEN        +0.101 ns      +0.099 ns      17.368       216,723             rtl (HOLD2's pins in cycle 0, listed)
bragg_eco       SIGNOFF OPEN        +0.034 ns      +0.020 ns      17.986       224,429             rtl (HOLD2's pins in cycle 0, listed)
bragg_e         SIGNOFF OPEN        +0.037 ns      +0.022 ns      15.549       176,377             rtl (HOLD2's pins in cycle 0, listed)
bragg_d         SIGNOFF OPEN        +0.053 ns      +0.025 ns      15.873       180,052             rtl (HOLD2's pins in cycle 0, listed)
bragg_g         SIGNOFF PASS        +0.093 ns      +0.047 ns      15.504       175,867             none; 30 checks passed
==============  ==================  =============  =============  ===========  ==================  ==========================================

Every other check of the five passed: the ECO's frozen check, revision E's and revision G's energy goals, and the frozen database's slack, electrical, crossings and faults. The ECO changes 3.19% of the cells, with no banned instance. The project's own checks of the five levels passed, among them the reset arc check of each routed layout, the drop-in comparisons and the spoiled reset cases. Revision G's RTL check passed on this layout, and its row went; on the frozen database, its ECO and revisions D and E it failed as before, on HOLD2's pins in cycle 0 alone. Revision D's run was made after its new layout (section Setup margins of revisions D and E); the other four ran side by side before it.

Revision G's record run, excerpt::

    PASS  crossings    4 of 4 items passed, 206 s
    PASS  slack        42 of 42 items passed, 753 s
    PASS  power        3 of 3 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 2458 s
    PASS  equiv        6 of 6 items passed, 2749 s
    PASS  rtl          7 of 7 items passed, 3144 s
    PASS  mutants      2 of 2 items passed, 3419 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       32 of 32 items passed, 556 s
    SIGNOFF PASS bragg_g: 30 passed; not applicable: frozen, rebuilt, levels, record

The frozen database's record run, excerpt::

    PASS  electrical   19 of 19 items passed, 774 s
    PASS  slack        42 of 42 items passed, 776 s
    OPEN  rtl          6 of 7 items passed, 2935 s
            fail random: 17 differences from the RTL in 64 random runs of 20000 cycles: u_hold2.u_macro/A_ADDR[0] in cycle 0, ...
    SIGNOFF OPEN bragg (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record

The RTL check's second read of the RTL
--------------------------------------

Runs of ``make signoff`` from a clean checkout of commit f0bfbbd on two machines failed sign-off's RTL check on revisions B and G, whose record runs above had passed it, with the item of the other levels: ``17 differences from the RTL in 64 random runs of 20000 cycles: u_hold2.u_macro/A_ADDR[0] in cycle 0`` to ``A_ADDR[4]`` "and 12 more".

On a third machine, with ``build/`` linked to an empty folder, revisions B, C and G were built again from commit f0bfbbd (``make b-synth b-final``, ``make c-synth c-final``, ``make g-netlist g-final``; ``g-synth``'s band check needs revision F's placed layout, which was not built). Their timing equals their record runs' to the last digit: ``signoff run --only slack`` read setup +0.10265 ns and hold +0.062046 ns on revision B and +0.064538 and +0.025581 ns on revision C, and the whole run of revision G below +0.093222 and +0.046698 ns. The RTL check then ran as ``signoff run signoff/NAME.toml --only rtl -j 3`` (``-j 2`` on two cores), each run with its own ``--out``:

==========  ===============================================================================  ===========  =================================
Level       Conditions                                                                        Verdict      Compare points on random cycles
==========  ===============================================================================  ===========  =================================
bragg_b     alone, twice side by side                                                         PASS, 2      445 of 17,738
bragg_b     with 14 and with 40 busy processes on the 15 cores                                PASS, 2      445 of 17,738
bragg_b     from a clone at another path; with an empty environment and HOME                  PASS, 2      445 of 17,738
bragg_b     with equiv, gatesim and mutants in the same run                                   PASS         445 of 17,738
bragg_b     on two cores (``taskset -c 0,1``, ``nproc`` 2)                                    PASS         445 of 17,738
bragg_b     with ``patience`` 0.1 and 0.02 in a scratch copy of the configuration             PASS, 2      445 of 17,738
bragg_c     alone                                                                             PASS         442 of 17,750
bragg_g     alone, twice side by side                                                         PASS, 2      462 of 17,708
bragg_g     on four cores (``taskset -c 2-5``)                                                PASS         462 of 17,708
bragg_g     whole run (``signoff run signoff/bragg_g.toml -j 3``), beside the runs above      **FAIL**     460 of 17,663
bragg_b     whole run (``signoff run signoff/bragg_b.toml -j 3``), beside CI                  **FAIL**     443 registers undecided
==========  ===============================================================================  ===========  =================================

The ``--only`` runs took 521 to 1,494 s. In each of them the points left to random cycles (the check's ``points.txt``) are the products of the solvers, the FFT, the window and the output, and one write-data register bit of each HOLD; the registers that feed HOLD2's address, enable and write pins are not among them, and the random runs find no difference.

Revision G's whole run, without its testbench copies, failed the RTL check with the item above, 17 differences in cycle 0 on HOLD2's pins, after 5,894 s; its proof items passed (1,766 of 1,766 macro inputs). Its other checks that had their inputs passed (slack, equiv, lvs, drc and 16 more); those that need revision G's testbench copies (``make g-copies``, not built) ended in ERROR. Each read of the RTL leaves a folder in the check's output. The ``--only`` runs have two, ``read_slang-written`` and ``read_verilog-written`` (the second stops at a syntax error in ``rtl/bragg_fft_datapath.sv`` in every run). The whole run has a third, ``read_slang-optimised``, made 85 minutes into the run, whose script runs Yosys's ``synth -run coarse:fine`` and ``opt -full``, and the check compared against that read: 5,283 registers where the ``--only`` runs compare 5,298. What made the check read the RTL again was not found; the check's help does not say.

Revision B's whole run, with the rows of commit 55fa745, ended in SIGNOFF OPEN with 30 checks passed (record, goals, faults, slack +0.10265 ns and hold +0.062046 ns among them) and rtl open under its row. It too read the RTL a second time, 53 minutes into the run, and its proof used a lower conflict limit (``-C 100`` against 3,000 in the first read's). That read failed other items than revision G's: the ``A_CLK`` pins of all nine macros differ from the RTL, 443 of 5,205 registers' next states are undecided "with differences elsewhere", and the cells of the four instantiated clock gates (``u_spec_gate.u_cell_sram`` and the gates of COS, HOLD and PAT) have no partner. Every ``--only`` run of revision B proves all 2,048 macro inputs, the clock pins among them, from the first read.

``make hold-registers`` reads the RTL of revisions B and G with ``read_slang`` (assertions left out), ``proc`` and ``flatten``, and compares the request registers' nets before and after ``opt_merge``, the step of Yosys's ``opt`` that joins cells with the same inputs: HOLD1's and HOLD2's ``addr_q`` (9 bits), ``enable_q`` and ``write_q`` become one register, and so do HOLD0's and HOLD1's ``write_q``; their ``wdata_q`` and HOLD0's address and enable stay apart. Synthesis keeps all of them under their own names (its register report lists HOLD2's 138 registers as kept and ``rdata[63]`` as removed, unused), so against the second read the netlist has two sets of registers where the RTL has one, and the random runs start one set apart from the RTL's register, which shows in cycle 0 alone. In a small case, ``(* keep *)`` on the ``always_ff`` block kept both registers through the same ``synth`` and ``opt`` steps; the RTL has no such attribute, since it would change every level's RTL.

``make b-equivalence`` proved revision B's synthesized netlist equal to the RTL in 19 s, with the nine macros compared at their pins and the RTL powering up in whatever state serves; it is now among revision B's checks, as ``g-equivalence`` is among revision G's steps.

Reset arc check
---------------

``make X-reset-arcs-routed`` on each final layout with the slow corner's hand-off parasitics, clear arcs enabled. The rows of the ECO database and revisions D, E and G are of the third attempt's layouts, the frozen database's of its first and third alike. Every level passes: no output port or macro input pin is reached from ``rst_n`` through a clear. The classes that the check reports (worst slack in ns, endpoints reached through a clear, failing):

==============  =====================  =====================  =========================
Level           ``s_axis_tready``,     Clock-gate enables     Data of registers
                held by the pin                               without reset
==============  =====================  =====================  =========================
bragg           -6.658                 13, -6.590, 13         634, -7.859, 628
bragg_eco       -6.897                 13, -7.012, 13         634, -8.715, 634
bragg_b         -4.344                 13, -6.204, 13         644, -8.875, 623
bragg_c         -5.282                 25, -7.446, 25         633, -8.433, 629
bragg_d         -8.209                 25, -10.850, 25        686, -12.296, 686
bragg_e         -6.063                 25, -9.125, 25         707, -9.356, 707
bragg_f         -4.120                 25, -8.365, 25         728, -8.460, 728
bragg_f_eco     -4.123                 25, -8.428, 25         728, -8.463, 728
bragg_g         -5.085                 27, -8.626, 27         645, -9.142, 645
==============  =====================  =====================  =========================

Before the mends, revision G's synthesized netlist failed the check on 549 pins: ``m_rec_valid``, ``m_rec_data``, ``s_axis_tready`` and the request pins of all eight macros. The worst path of the data class on revision F runs from ``rst_n`` (6.56 ns with the clock's 2.56 ns) through the synchronizer's clear (7.97 ns), the reset tree (11.35 ns at a configuration register's clear), the window's address logic and into ``u_spec0.addr_q[7]``, 8.460 ns after its required time.

The clock-gate enables and the data inputs of the registers with and without reset are reached through the synchronizer's clear, a reset tree of about 3 ns at the slow corner and the registers' clears, and miss their setup by up to the figures above. A reset that falls 4.0 ns after an edge therefore leaves those inputs changing at the next edge, which the check reports and does not judge. The table-write registers take the ``rst_n`` pin on their data inputs through an AND, which holds them low before the clears arrive; the memories' request registers of SPEC and HOLD can load a partly cleared request (specification, Clocks, reset and test).

Not run
-------

- The release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of one commit, on the mended head. With the RTL check's rows open it could not pass.
- A rebuild of revision F and metal revision 2 from commit 6c619a9's files: their layouts were built on earlier commits. Revisions B, C and G were rebuilt from commit f0bfbbd, whose files that every level reads equal commit 6c619a9's, with their record runs' setup and hold figures (section The RTL check's second read of the RTL). The closures of revisions B, C, D, F and G and the kit ECO's repair stage were run again from their routed databases with commit 6c619a9's files in a scratch build (section Revision E's fourth layout: closure in rounds); metal revision 2's mapping was not.
- A simulation with delays of a reset that falls in the cycle of a table beat.

ECO closure on the PDK's cell Liberty
=====================================

Up to release 1.1 the ECO database was signed off with the flow platform's cell Liberty (revision 0.1.3), although the kit update takes its banned cells from the PDK, whose cell Liberty is revision 0.1.4. The runs record "Liberty revision what-if" showed the ECO database missing setup and hold with 0.1.4. This run moves sign-off of the ECO database to 0.1.4 at all three corners and closes it within the same scripted ECO on the frozen routed database. The frozen database, its scripts and its sign-off with 0.1.3 are unchanged.

First sign-off with 0.1.4
-------------------------

``signoff/bragg_eco.toml`` gives each corner the PDK's cell Liberty through the links in ``build/eco/kit/lib``, which ``eco/cell_liberty.py`` writes after checking the revision. ``signoff run signoff/bragg_eco.toml --only timing`` on the ECO database of release 1.1 failed on slack alone. Slew, capacitance, fanout, the port budgets and the clock checks passed::

    fail setup/func/slow_1p08V_125C: -0.14524 ns (at least 0), u_ingest.u_window.window_q[2]$_DFFE_PP0P_/Q to u_ingest.u_window.product0[29]$_DFF_PP0_/D; 3 of 10695 endpoints miss, by 0.3032 ns in all
    fail hold/func/fast_1p32V_m40C: -0.049044 ns (at least 0), scan_in[2] to u_fft.u_datapath.product1[24]$_DFF_PP0_/SCD; 4 of 10695 endpoints miss, by 0.1411 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.049044 ns (at least 0), scan_in[2] to u_fft.u_datapath.product1[24]$_DFF_PP0_/SCD; 4 of 10695 endpoints miss, by 0.1411 ns in all

Diagnosis
---------

The setup misses are ``product0[25]``, ``[29]`` and ``[30]`` of the ingest window multiplier. Their path leaves ``window_q[2]``, whose ``sg13g2_sdfrbpq_1`` drives 72 fF at a slew of 0.38 ns (0.626 ns clock to output), and crosses the emptied mouth blockage through a string of single-strength repair buffers (``fanout12565``, ``rebuffer10769``, ``fanout10433``, ``rebuffer11526``, ``fanout12068``), each driving 15 to 38 fF at slews of 0.11 to 0.22 ns. The wider early-to-late spread of 0.1.4 takes 0.424 ns from this path (runs record "Ingest window path after the Metal5 straps" gives its length). Weak drivers on long wires are the cause, so the fix is larger drivers on this path.

The hold misses are port paths: ``scan_in[1]`` to ``scan_in[3]`` into the scan data pins of ``u_fft.u_datapath.product1[21]``, ``product1[24]`` and ``left1[6]``, and ``s_axis_tdata[86]`` into ``u_ingest.u_window.sample_q[86]``. With 0.1.4 the capture clock arrives later at these registers, and the port budgets' reference register moves to ``u_ingest.u_window.sample_q[92]``. The fix is delay on those data paths, near the ports.

Fix
---

``eco/eco.tcl`` now runs in two stages, each writing its own database. The first stage (``6_split``) is the kit update of release 1.1 with the cells timed by 0.1.4. It made the same 397 splits and routed the same 2,241 nets. Between the stages ``openroad`` extracts the split database with the updated rules, as sign-off does, and writes the slow and fast copies at 1.12 and 0.88 pF. The second stage (``6_final``) reads these parasitics and then ``constraints/func.sdc``, and repairs setup at the slow corner to 0.05 ns with sizes and buffers only, and hold at the fast corner to 0.02 ns at the missing ends only. No cell moves and no buffer is removed. A resized cell that does not fit where it stood takes its old size back, and the repair runs again. The ECO document (section ECO) gives the steps.

Its timer agreed with sign-off on the split database to 1 ps on setup (-0.146 against -0.145 ns) and read hold 6 ps worse (-0.055 against -0.049 ns). It picks the reference register of the port budgets over both corners at once, where sign-off picks it at each corner alone. The stage's log::

    eco: split, extracted           setup  -0.146 ns (total   -0.307), hold  -0.055 ns (total  -0.174)
    eco: after setup repair         setup   0.053 ns (total    0.000), hold  -0.055 ns (total  -0.174)
    eco: after hold repair          setup   0.053 ns (total    0.000), hold   0.021 ns (total   0.000)
    eco: legalization round 1, 2 resized cells did not fit in place
    eco: legalization round 2, 1 resized cells did not fit in place
    eco: legalization round 3, 0 resized cells did not fit in place
    eco: 3 resized cells took their old size back
    eco: this stage added 17 cells and resized 11
    eco: 63 nets to route again

On the window path, setup repair resized ``window_q[2]`` to ``sg13g2_sdfrbpq_2``, ``rebuffer7900`` and ``fanout12409`` to ``sg13g2_buf_2``, and five gates of the multiplier to the next strength. Hold repair turned the input buffers of ``scan_in[1]`` to ``scan_in[3]`` into ``sg13g2_dlygate4sd2_1`` and added 16 ``sg13g2_buf_1`` and one ``sg13g2_dlygate4sd2_1`` on the window's sample inputs, one holding register input and one input of the ingest. Detailed routing ended with no violation.

Two earlier tries of the second stage were dropped. In the first, the SDC was read before the parasitics, so the reference register was picked on unannotated wires, and the timer read hold at -0.063 ns. In the second, hold repair padded every end below the margin by its default amount and added 202 buffers and 19 resizes for 22 ends. Reading the parasitics first and repairing only the missing ends gave the 17 cells above.

Result
------

``signoff run signoff/bragg_eco.toml`` on the closed database in a working copy gave 29 passes, with only ``record`` failing, because the figures moved (setup 0.044 against 0.280 ns recorded, power 17.38 against 17.02 mW, changed cells 1.664% against 1.608%). DRC, LVS, equivalence, frozen (pins, outline, ports, pin order, placement, clock tree), antenna, routing and IR all passed. ``make eco-count``::

    eco_count: added 414, removed 0, resized 408, 822 changes against a budget of 2467
    eco_count: kit update: added 397, removed 0, resized 397, 794 changes
    eco_count: Liberty repair: added 17, removed 0, resized 11, 28 changes
    eco_count: 0 unchanged cells moved, 0 macros changed or moved
    eco_count: banned sg13g2_nand4_1 0, sg13g2_nor4_1 0, sg13g2_nor4_2 0, sg13g2_dlygate4sd1_1 0

Slack in ns. The first column is release 1.1's sign-off, the second is the what-if of release 1.1 with 0.1.4, and the last two are the closed database, signed off with 0.1.4 and timed with 0.1.3 by ``make liberty-whatif LIBERTY_NAME=bragg_eco`` on sign-off's parasitics:

=================================  ===========  ===========  ===========  ===========
Figure                             1.1, 0.1.3   1.1, 0.1.4   1.2, 0.1.4   1.2, 0.1.3
=================================  ===========  ===========  ===========  ===========
Setup WNS, func, slow              +0.280       -0.145       +0.044       +0.466
Setup TNS, func, slow              0            -0.303       0            0
Hold WNS, fast (both modes)        +0.069       -0.049       +0.026       +0.097
Hold TNS, fast                     0            -0.141       0            0
Setup WNS, func, fast              not read     +1.126       +1.126       +1.129
Changed cells                      794          794          822          822
=================================  ===========  ===========  ===========  ===========

The worst setup path is still ``window_q[3]`` to ``product0[29]``, at +0.044 ns. The worst hold ends are ``s_axis_tdata[30]`` into ``u_ingest.table_data[30]`` (+0.026 ns) and ``scan_in[3]`` into ``product1[21]`` (+0.027 ns). The what-if's 0.1.4 runs gave sign-off's figures in every mode and corner to 0.1 ps.

The coupling what-if (``make eco-whatif``) now reads 0.1.4 too. On the frozen database it gives setup -0.033 ns with the kit's rules and -0.146 ns with the updated ones, and hold -0.066 and -0.062 ns. It runs on the frozen database, before the ECO, so these are the misses that the ECO closes.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit a6e698f, placed beside the locked limits, took 70 minutes and gave::

    SIGNOFF PASS bragg: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS bragg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its ECO stages printed the same lines and counts as the working copy, and sign-off gave the same figures to the last digit. ``runs/signoff.csv`` holds them, and only the rows of ``bragg_eco`` changed. The run's Liberty what-if gave sign-off's own figures for both databases in every mode and corner. Commits 6585865 and 5fffd95 later moved the repair options of the router into a hook, and the ECO's two databases came out byte for byte the same in a working copy. The size gate of ``bragg_scan`` now counts against the new start database::

    size_gate: at least 4077 changed cells, 8.19% of the start database's 49807 standard cells, budget 2490 (5.0%)
    size_gate: FAIL the change is larger than the ECO budget

Not checked
-----------

- The second stage's margins of 0.05 and 0.02 ns were set once and not varied.
- Hold was repaired in mode ``func`` alone. The ends of mode ``shift`` at the fast corner are the same, and sign-off passed both.
- The three resized cells that took their old size back were not listed by name.

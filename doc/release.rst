Release 7.0
===========

Release 7.0 adds revision G, ``bragg_g``, a drop-in for revision F with the two pattern tables in one 1024x64 macro, eight macros in all, and metal revision 2's register change written into its source: ERRORS (0x10) clears when it is read, and ID bits [15:8] read 3. Every released level, ``bragg`` to ``bragg_f_eco``, is unchanged, and this release signs every level off in one ``make signoff`` from one commit.

What changed
------------

- ``signoff/bragg_g.limits.toml``, the locked limits of revision G, holds revision F's figures with its own energy goal of at most 181,400 nJ. ``signoff/bragg_g.toml`` includes it with revision E's feed points and plants 32 faults: revision F's, with the two of the control unit in revision G's file, the three of the read clear, a PAT0 load that wraps into PAT1's half, the two words of a bearing swapped, the capture gate stuck closed and the ingest unit's busy output stuck at 1.
- Revision G's RTL is revision F's file list with six files of ``rtl/revision_g/`` (``design_g.json``): the 1024x64's wrapper with the capture registers beside its pins, the broadcast stage, the top with one PAT and two new clock gates, the control unit with two reads each bearing step issued two cycles earlier, and the register file and ingest unit with the read clear and the new ID.
- Revision G's testbench and model are the locked testbench and the model with metal revision 2's patches and revision G's (``tests/revision_g/``), applied to copies by make, and the cases are regenerated there. The new runs ``pattern_halves`` and ``pattern_resets`` cover wrapping loads of both tables, a load for table 3, resets in mid-slot and mid-load and the first access after each reset.
- ``make g-trace-compare`` holds revision G's port traces to metal revision 2's patched RTL on every shared run but for bits [15:8] of the ID readback.
- Revision G has its own settings and hooks (``flow/revision_g/``, ``build/bragg_g``) over revision F's: PAT alone in the south row at PAT0's released x in MX, the bands and regions derived again, 82 spare clusters, and the router at 100 rounds. ``make g-check``, ``make g-spares`` and ``make g-stacks`` hold the floorplan, the spares and the stacks, each with its bad inputs.
- ``make handoff-g-compare`` compares revision G's views with revision F's, and every interface arc is listed with both figures in the generated ``signoff/bragg_g.interface.csv``.
- ``make signoff`` runs the levels side by side in three lanes within 15 cores: one builds the layouts and views in turn at each level's pinned thread count, and two run the levels' checks and sign-off after the views that they compare against.
- ``make release-inputs`` holds the 389 files that release 6.0 held outside documents, records and CI, and the 24 of the tool folder, to their checksums (``signoff/release_6_0.sha256``, ``tools/release_6_0.sha256``).

Levels
------

================  ===========================================  ==========================================================
Level             Database                                     State
================  ===========================================  ==========================================================
``bragg``         Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``     Kit update and Liberty repair by ECO         Signed off with the cell Liberty 0.1.4, figures as in release 1.2
``bragg_b``       Revision B                                   Signed off, figures as in release 2.0
``bragg_c``       Revision C                                   Signed off, figures as in release 3.0
``bragg_d``       Revision D                                   Signed off at 8.87784 ns, figures as in release 4.0
``bragg_e``       Revision E, revision D in a smaller die      Signed off at 8.87784 ns, figures as in release 5.0
``bragg_f``       Revision E with spares and thinner stacks    Signed off at 8.87784 ns, figures as in release 6.0
``bragg_f_eco``   Metal revision 2 on revision F               Signed off with Via4 and above held, as in 6.0
``bragg_g``       Revision G, one pattern macro                Signed off at 8.87784 ns, figures as here
``bragg_scan``    Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
================  ===========================================  ==========================================================

Sign-off
--------

Release 7.0 is commit 9d84316. Its sign-off is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them. It built every level from a clean checkout in three lanes within 15 cores and took 4 hours and 4 minutes. ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c``, ``bragg_d``, ``bragg_e`` and ``bragg_f_eco`` ended in SIGNOFF PASS with their record checks, and ``bragg_scan`` kept its size-gate figure. The fault checks of ``bragg_f`` and ``bragg_g`` ended in ERROR because the disk filled with their copies of the project, with every other check of both passed. Their sign-off runs were repeated in the same clone on the same databases after space was freed, and both ended in SIGNOFF PASS (runs record "Release 7.0").

Before the release run, revision G's figures were recorded by ``signoff run signoff/bragg_g.toml --record`` in the working build (SIGNOFF PASS, 30 checks). Revision G draws 15.172 mW and takes 172,104 nJ on the workload, within its goal of 181,400 nJ, with setup +0.097 ns and hold +0.038 ns. CI passed in a fresh clone of commit 697f031: 12 steps passed, 0 failed, in 14 minutes.

Views
-----

``make handoff-g`` writes revision G's views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes) into ``build/bragg_g/handoff``. Every view passes the hand-off's own checks. The integration notes give what the chip sees (section Revision G).

Release 6.0
===========

Release 6.0 adds revision F, ``bragg_f``, and its metal-only change, ``bragg_f_eco`` (metal revision 2). Revision F is revision E with 80 clusters of spare cells and grid stacks thinned to what the current needs, a drop-in for revision E: the same die, pins, pin order, straps, feed points and clock pin. Metal revision 2 is made on revision F's routed database in metal and vias alone: ERRORS (0x10) clears when it is read, and ID bits [15:8] read 2. The seven earlier levels are unchanged.

What changed
------------

- ``signoff/bragg_f.limits.toml`` and ``signoff/bragg_f_eco.limits.toml``, the locked limits, are copied in unchanged. ``signoff/bragg_f.toml`` includes the first with revision E's feed points; ``signoff/bragg_f_eco.toml`` includes the second, names revision F's routed DEF as the frozen start, and plants the three faults of the read clear.
- Revision F has its own settings and hooks (``flow/revision_f/``, ``build/bragg_f``) over revision E's: the spare clusters placed ahead of global placement, the rail stacks thinned to one in four straps with two cuts, the spare clock gates joined to the finished tree, a tree of inverters and buffers no larger than ``sg13g2_buf_2``, and the closure aimed at 0.09 ns.
- ``make f-spares`` and ``make f-stacks`` hold the clusters' count, mix, ties and spacing and every rail piece's end stacks, each with its bad-input test. The floorplan check leaves the spare flip-flops out of the scan targets, and the cell report counts the spares apart.
- Metal revision 2 is a set of patches in ``eco/metal/`` that make applies to copies: RTL, model, testbench and the regenerated cases, with a register file testbench for the same-edge case and three planted faults. ``eco/metal/metal_eco.tcl`` maps the change onto the spares of revision F's routed database, and the held-layer route (``scripts/metal_splice.py``, ``eco/metal/metal_route.tcl``) routes the changed nets with every other net fixed and Via4 blocked around them, so that Via4, Metal5, TopVia1 and TopMetal1 are unchanged.
- ``make metal-masks`` compares revision F's GDS with the ECO's layer by layer (``scripts/gds_layers.py``), ``make metal-scan`` holds the ECO's scan chains to revision F's, and ``make metal-trace-compare`` holds the ECO's port traces to revision F's but for the readbacks of 0x00 and 0x10.
- ``make release-inputs`` holds the 348 files that release 5.0 held outside documents, records and CI to their checksums.

Levels
------

================  ===========================================  ==========================================================
Level             Database                                     State
================  ===========================================  ==========================================================
``bragg``         Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``     Kit update and Liberty repair by ECO         Signed off with the cell Liberty 0.1.4, figures as in release 1.2
``bragg_b``       Revision B                                   Signed off, figures as in release 2.0
``bragg_c``       Revision C                                   Signed off, figures as in release 3.0
``bragg_d``       Revision D                                   Signed off at 8.87784 ns, figures as in release 4.0
``bragg_e``       Revision E, revision D in a smaller die      Signed off at 8.87784 ns, figures as in release 5.0
``bragg_f``       Revision E with spares and thinner stacks    Signed off at 8.87784 ns, figures as in this release
``bragg_f_eco``   Metal revision 2 on revision F               Signed off with Via4 and above held, figures as here
``bragg_scan``    Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
================  ===========================================  ==========================================================

Sign-off
--------

Release 6.0 is commit c142246. Its sign-off was made in two runs with the release bars, each in a fresh clone placed beside the locked limits so that the lock check compared them: ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on commit d116b36, which ended in SIGNOFF PASS for ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c``, ``bragg_d`` and ``bragg_e`` with their record checks and kept ``bragg_scan``'s size-gate figure, and was stopped when it reached revision F, whose files had changed since; and ``make -k signoff-f signoff-f-eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on commit c142246, which ended in SIGNOFF PASS for ``bragg_f`` and ``bragg_f_eco``, with revision F's drop-in comparison against revision E's views built in the same run and the spoiled reset cases of both. The files that the earlier levels read are the same in both commits (``make release-inputs``). One ``make signoff`` over all nine levels takes over four hours and was not made (runs record "Release 6.0").

Before the release runs, revision F's and metal revision 2's figures were recorded by ``make signoff-f SIGNOFF_FLAGS=--record`` and ``make signoff-f-eco SIGNOFF_FLAGS=--record`` on the layout of commit 8b762f7, both SIGNOFF PASS. Revision F draws 15.568 mW and takes 176,598 nJ on the workload, within its goal of 177,700 nJ, with setup +0.060 ns and hold +0.063 ns; metal revision 2 keeps Via4, Metal5, TopVia1 and TopMetal1 unchanged, adds, removes, resizes and moves no cell, and has setup +0.063 ns and hold +0.063 ns. CI passed in a fresh clone of commit 801bd5c: 15 steps passed, 0 failed, in 14 minutes.

Views
-----

``make handoff-f`` and ``make handoff-metal`` write revision F's and metal revision 2's views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes) into ``build/bragg_f/handoff`` and ``build/bragg_f_eco/handoff``, the ECO's with its script and RTL patch. Every view of both passes the hand-off's own checks.

Release 5.0
===========

Release 5.0 adds revision E, ``bragg_e``: revision D, cycle for cycle at every port and at the same 8.87784 ns, in a die of 2,370.72 x 1,258.74 um, which keeps revision D's width and gives the chip's next floorplan 15% of the area back. Revision E is not a drop-in: its outline and every pin's place change, so the chip places it again and re-closes what the integration notes list (section Revision E). ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c`` and ``bragg_d`` are unchanged and stay signed off with release 4.0's figures.

What changed
------------

- ``signoff/bragg_e.limits.toml``, the locked limits of revision E, stands alone with revision D's limits, the die at most 2,985,000 um2 and the workload energy at most 177,700 nJ. ``signoff/bragg_e.toml`` includes it with revision E's generated feed points (``signoff/bragg_e.feeds.toml``) and plants revision D's 25 faults.
- Revision E takes revision D's RTL unchanged (``design_e.json``).
- Revision E has its own settings, hooks and build root (``flow/revision_e/``, ``build/bragg_e``): the outline from the chip's width and a row count, revision D's macro rows at their x places, bands from revision D's placed area with 10 rows moved to band A, the ingest's and the FFT's regions side by side, port buffers kept through placement, the reset synchronizer beside its pin, setup repaired to zero with 15% of every load limit in hand, and a closure stage that buffers nets near their load limit on the extracted wires.
- The layout's port constraints (``constraints/revision_e/``) leave the earliest arrival of ``rst_n`` at the block's reference register. Revision D's five delay cells ahead of the synchronizer came from the numeric arrival that revision D used (runs record "Revision E reset synchronizer").
- ``make e-check`` holds the outline, the macros' x places, the bands, each pin class's span, the grid, the feed points and the scan chains, and ``make e-check-test`` shows it failing on bad inputs. ``make e-crossings`` counts the nets across the middle row against the tracks of its openings.
- ``make handoff-e-compare`` compares revision E's views with revision D's, naming both, and every interface arc is listed with both figures in the generated ``signoff/bragg_e.interface.csv``.
- ``make release-inputs`` holds the 346 files that release 4.0 held outside documents, records and CI to their checksums, including those of ``bragg_scan``, and CI runs it in place of the released levels' flow runs.

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``   Kit update and Liberty repair by ECO on      Signed off with the cell Liberty 0.1.4, figures as in release 1.2
                ``bragg``
``bragg_b``     Revision B, a new layout on the updated      Signed off with the cell Liberty 0.1.4, figures as in release 2.0
                kit
``bragg_c``     Revision C, a new layout of revision B's     Signed off with the cell Liberty 0.1.4, figures as in release 3.0
                function with finer clock gates
``bragg_d``     Revision D, revision C's function at         Signed off at 8.87784 ns with the cell Liberty 0.1.4, figures
                112.64 MHz as a new layout                   as in release 4.0
``bragg_e``     Revision E, revision D in a smaller die      Signed off at 8.87784 ns with the cell Liberty 0.1.4 in a die 15% smaller; not a drop-in
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

Sign-off
--------

Release 5.0 is commit d2adc94. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c``, ``bragg_d`` and ``bragg_e``, the lock and record checks among them. It took 143 minutes (runs record "Release 5.0").

==============================  ==================  ==================
Figure                          ``bragg_d``         ``bragg_e``
==============================  ==================  ==================
Die                             2,370.72 x          2,370.72 x
                                1,481.76 um         1,258.74 um
Setup WNS, slow, ``func``       +0.075 ns           +0.059 ns
Hold WNS, fast                  +0.039 ns           +0.035 ns
``power_mw``                    15.353              15.556
``workload_energy_nj``          174,159             176,465
Placed cells                    56,387              55,760
IR drop                         0.048%              0.074%
==============================  ==================  ==================

Open
----

- Revision E's global route ends 9,702 tracks over the adjusted capacity, all on edges with free tracks, and detailed routing ends with no violation.
- Revision E repairs setup to zero, not at revision D's 0.08 ns, which the plan keeps unless a margin is better in setup and energy; zero is better in energy only (design review, E9).
- Revision E's wires are longer than revision D's, so it saves no energy against revision D.
- The items of release 4.0 that the README lists stay open for the released databases.

Release 4.0
===========

Release 4.0 adds revision D, ``bragg_d``: revision C's function, cycle for cycle at every port, at 112.64 MHz (``clk`` at 8.87784 ns), laid out anew on the updated kit. The chip takes it in place of ``bragg_c``. The outline, pins, pin order, straps, ports and scan chains are revision C's, so the chip keeps its floorplan, grid and wiring and re-closes what the integration notes list (section Revision D). ``bragg``, ``bragg_eco``, ``bragg_b`` and ``bragg_c`` are unchanged and stay signed off with release 3.0's figures.

What changed
------------

- ``signoff/bragg_d.limits.toml``, the locked limits of revision D, stands alone with ``clk`` at 8.87784 ns, the power definition at that period and an energy goal of at most 196,000 nJ. ``signoff/bragg_d.toml`` includes it with the feed points and plants 25 faults.
- The top, the search unit, the control unit and the FFT's sequencer are files of their own in ``rtl/revision_d/``, which ``design_d.json`` takes in place of revision C's. The record count is a register of the search unit, and the FFT's mode decodes are registered a cycle ahead, each with an assertion.
- Revision D's constraints (``constraints/revision_d/``) write the period as the literal 8.87784 ns. Its layout repairs the west inputs' hold against the specification's 0 ns, times the scan controls from the pin's edge, and counts the ready path's two ports from the mean arrival as a number.
- Revision D has its own settings, hooks and build root (``flow/revision_d/``, ``build/bragg_d``) over revision C's settings: the ready path from ``rst_n`` on cells of its own between its pins, port buffers put back where placement took them out, ``scan_en`` behind an inverter pair for revision C's gate area, no delay behind the clock root, a repair margin of 0.08 ns chosen from two layouts, closure at 0.05 ns and no recovery stage.
- ``make d-classes`` reports slack by unit and path class, ``make d-port-clock`` reports the port registers' clock against revision C's, and ``make handoff-d-compare`` compares revision D's views with revision C's.
- ``make d-trace-compare`` runs the port trace compare at revision D's period, and ``make d-search-proof`` and ``make d-scan-clear-proof`` prove the search unit's counts and the scan's ``clear`` term, each with a planted case that must fail.
- ``make release-inputs`` holds the 310 files that release 3.0 held outside documents, records and CI to their checksums, and CI runs it in place of the released levels' flow runs.

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``   Kit update and Liberty repair by ECO on      Signed off with the cell Liberty 0.1.4, figures as in release 1.2
                ``bragg``
``bragg_b``     Revision B, a new layout on the updated      Signed off with the cell Liberty 0.1.4, figures as in release 2.0
                kit
``bragg_c``     Revision C, a new layout of revision B's     Signed off with the cell Liberty 0.1.4, figures as in release 3.0
                function with finer clock gates
``bragg_d``     Revision D, revision C's function at         Signed off at 8.87784 ns with the cell Liberty 0.1.4; the
                112.64 MHz as a new layout                   chip takes it
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

Sign-off
--------

Release 4.0 is commit 42796e9. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg``, ``bragg_eco``, ``bragg_b``, ``bragg_c`` and ``bragg_d``, the lock and record checks among them. It took 114 minutes (runs record "Release 4.0").

==============================  ==================  ==================
Figure                          ``bragg_c``         ``bragg_d``
==============================  ==================  ==================
Period                          9.765625 ns         8.87784 ns
Setup WNS, slow, ``func``       +0.052 ns           +0.075 ns
Hold WNS, fast                  +0.048 ns           +0.039 ns
``power_mw``                    14.282              15.353
``workload_ns``                 12,478,250          11,343,631
``workload_energy_nj``          178,220             174,159
Placed cells                    55,441              56,387
IR drop                         0.06%               0.048%
==============================  ==================  ==================

Open
----

- 1,448 interface arcs of revision D are listed for the chip against revision C's models.
- The items of release 3.0 that the README lists stay open for the released databases.

Release 3.0
===========

Release 3.0 adds revision C, ``bragg_c``: revision B's function, cycle for cycle at every port, with finer clock gates in the solvers, laid out anew on the updated kit. It draws 14.282 mW on the workload at the typical corner against revision B's 18.335 mW, and the chip takes it in place of ``bragg_b``. The outline, pins, pin order, straps, ports and scan chains are revision B's, so the chip keeps its floorplan, grid and wiring and re-closes what the integration notes list (section Revision C). ``bragg``, ``bragg_eco`` and ``bragg_b`` are unchanged and stay signed off with release 2.0's figures.

What changed
------------

- The solver, its multiplier stages and the top are files of their own in ``rtl/revision_c/``, which ``design_c.json`` takes in place of revision B's. Each solver gates its Jacobi registers, its CORDIC, its bearing scan and each multiplier stage behind its own gate, with assertions beside each gate that it loads nothing while closed and is closed while idle.
- ``make c-trace-compare`` compares revision B's and revision C's port traces on every run of the locked testbench and fails on the first difference. ``make c-gate-fractions`` reports each gate's enabled share of the workload.
- ``signoff/bragg_c.toml`` includes the locked ``signoff/bragg_c.limits.toml``, which fixes the power definition and the goal of at most 16.5 mW, and plants fourteen faults in the gate enables, each caught by its assertion.
- Revision C has its own settings, hooks and build root (``flow/revision_c/``, ``build/bragg_c``): an FFT region between the spectrum buffers' pins and the cosine table, an ``sg13g2_inv_8`` at the clock root, input cells held to revision B's gate areas, a repair margin of 0.08 ns from the correlation of the flow's estimate with sign-off over every endpoint near the worst, closure at 0.05 ns, and a recovery stage that sizes cells down on the routed database.
- ``make c-port-clock`` compares the port registers' clock with revision B's, ``make handoff-c-compare`` compares revision C's views with revision B's, and ``scripts/power_breakdown.py`` splits sign-off's power by unit and group.
- ``make release-inputs`` holds the 251 files that release 2.0 held outside documents, records and CI to their checksums, and CI runs it in place of the released levels' flow runs.

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``   Kit update and Liberty repair by ECO on      Signed off with the cell Liberty 0.1.4, figures as in release 1.2
                ``bragg``
``bragg_b``     Revision B, a new layout on the updated      Signed off with the cell Liberty 0.1.4, figures as in release 2.0
                kit
``bragg_c``     Revision C, a new layout of revision B's     Signed off with the cell Liberty 0.1.4; the chip takes it
                function with finer clock gates
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

Sign-off
--------

Release 3.0 is commit 93c9850. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg``, ``bragg_eco``, ``bragg_b`` and ``bragg_c``, the lock and record checks among them. It took 95 minutes (runs record "Release 3.0").

==============================  ==================  ==================
Figure                          ``bragg_b``         ``bragg_c``
==============================  ==================  ==================
Setup WNS, slow, ``func``       +0.184 ns           +0.052 ns
Hold WNS, fast                  +0.068 ns           +0.048 ns
``power_mw``                    18.335              14.282
``workload_energy_nj``          228,788             178,220
Placed cells                    55,796              55,441
IR drop                         0.062%              0.06%
==============================  ==================  ==================

Open
----

- Revision C's port registers move up to 0.173 ns against revision B's clock arrival, beyond the plan's 0.05 ns (``bragg_c_port_clock``), and 940 interface arcs are listed for the chip.
- The items of release 2.0 that the README lists stay open for the released databases.

Release 2.0
===========

Release 2.0 adds revision B, ``bragg_b``: the revised two-source scan of the solver, which removes the false second bearings of the released solver, as a new layout on the updated kit. The chip takes it in place of the ECO database ``bragg_eco`` of release 1.2. The outline, pins, pin order, supply straps and ports are those of release 1.2, so the chip keeps its floorplan, grid and wiring and re-closes what the integration notes list (section Revision B). ``bragg`` and ``bragg_eco`` are unchanged and stay signed off with release 1.2's figures.

What changed
------------

- The revised solver and scan modules are files of their own in ``rtl/revision_b/``, which ``design_b.json`` takes in place of the released ones. The model takes ``--revision b`` and writes revision B's cases into ``tests/cases/revision_b/``. ``bragg_scan``'s tests and size gate run on the same files, and its patch is gone.
- Revision B has its own settings, hooks, make include and build root (``flow/revision_b/``, ``build/bragg_b``) and its own sign-off configuration (``signoff/bragg_b.toml``). The files that ``bragg`` and ``bragg_eco`` read are unchanged.
- The updated kit is in force at every stage of revision B: the cell Liberty 0.1.4 and the banned cells from synthesis on, and a run-time platform with the scaled placement RC and the updated extraction rules. The cell report fails on any banned instance in its synthesized, placed and routed netlists.
- Global placement of revision B runs in regions that hold the solvers in band B and the ingest and output sequencer beside their pins. The mouth blockages are released before legalization, which had emptied them.
- The last setup misses of revision B are repaired on its routed database with extracted wires, by the ECO script's repair stage.
- ``make handoff-b`` writes revision B's views, and ``make handoff-b-compare`` holds them to release 1.2's ECO views. ``signoff/bragg_b.reclosure.csv`` lists the interface arcs that the chip re-closes.
- The hand-off check reads table rows after a line continuation whole, the scan shift tracer counts an output port as a chain end's load, and the floorplan check reports each band's utilization and holds revision B's solvers to band B.
- ``make reset-spoiled`` runs every spoiled reset case and fails unless each one fails. ``make signoff`` runs it for both designs.
- CI runs revision B's RTL checks, synthesis, placement, floorplan and band check, early sign-off and placed equivalence beside the released design's.

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.2
``bragg_eco``   Kit update and Liberty repair by ECO on      Signed off with the cell Liberty 0.1.4, figures as in release 1.2
                ``bragg``
``bragg_b``     Revision B, a new layout on the updated      Signed off with the cell Liberty 0.1.4; the chip takes it
                kit
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

Sign-off
--------

Release 2.0 is commit 18f642a. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg``, ``bragg_eco`` and ``bragg_b``, the lock and record checks among them. It took 69 minutes (runs record "Release 2.0").

==============================  ==================  ==================  ==================
Figure                          ``bragg``           ``bragg_eco``       ``bragg_b``
==============================  ==================  ==================  ==================
Cell Liberty                    0.1.3               0.1.4               0.1.4
Setup WNS, slow (ns)            +0.392              +0.044              +0.184
Hold WNS, fast (ns)             +0.064              +0.026              +0.068
Placed cells                    49,393              49,807              55,796
Static IR drop                  0.050%              0.051%              0.062%
Power, typical (mW)             16.9                17.4                18.3
==============================  ==================  ==================  ==================

Views of revision B
-------------------

``make handoff-b`` writes the views of revision B into ``build/bragg_b/handoff``: GDS, LEF abstract, netlist, pin order, SPEF at the three corners, Liberty at the three corners and the ``func`` and ``shift`` SDC, all on the cell Liberty 0.1.4 and the updated rules. Each passed its check, and the pin access trial reached all 184 signal pins. There are no ECO scripts, since revision B is no ECO.

Open
----

The README lists the open points of release 2.0.

Release 1.2
===========

Release 1.2 hands over the ECO database ``bragg_eco`` signed off with the PDK's cell Liberty (revision 0.1.4), which is the Liberty of the installed kit. The chip takes this database. The frozen database ``bragg`` is unchanged and stays signed off with the flow platform's cell Liberty (revision 0.1.3), as the database before the kit update.

What changed
------------

- ``signoff/bragg_eco.toml`` gives every corner the PDK's cell Liberty, linked into ``build/eco/kit/lib`` by ``eco/cell_liberty.py`` after a check of its revision. The ECO script and the coupling what-if read the same files and check the revision again.
- The scripted ECO has a second stage. On the extracted wires of the first stage's database it repairs, with sizes and buffers only, the setup of the ingest window multiplier and the hold of the ports ``scan_in[1]`` to ``scan_in[3]`` and ``s_axis_tdata`` (runs record "ECO closure on the PDK's cell Liberty"). The count of changed cells is split into the kit update (794) and the Liberty repair (28).
- Each database's timing models and constraints are written with its own revision, every hand-off session stops on another one, and the model check compares each model with its own database's port timing. The check's setup and hold margin is traced to the slews of the other inputs and held to 1 ps (runs record "Hand-off model margin").
- ``make handoff-eco-pins`` compares the pins and pin order of the two abstracts. They are the same, apart from the antenna figures of ``scan_in[1]`` to ``scan_in[3]``.
- ``make signoff`` runs the Liberty what-if of both databases, which gives each database's sign-off figures with its own revision and the other revision's as a what-if.
- The reset run adds a record transferred at the last edge that samples ``rst_n`` high.

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off with the cell Liberty 0.1.3, figures as in release 1.1
``bragg_eco``   Kit update and Liberty repair by ECO on      Signed off with the cell Liberty 0.1.4
                ``bragg``
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

Sign-off
--------

Release 1.2 is commit c223eef. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg`` and ``bragg_eco``, 31 checks each, the lock and record checks among them. It took 52 minutes (runs record "Release 1.2").

==============================  ==================  ==================  ==================
Figure                          ``bragg``           ``bragg_eco`` 1.1   ``bragg_eco`` 1.2
==============================  ==================  ==================  ==================
Cell Liberty                    0.1.3               0.1.3               0.1.4
Setup WNS, slow (ns)            +0.392              +0.280              +0.044
Hold WNS, fast (ns)             +0.064              +0.069              +0.026
Changed cells                   not applicable      794 (1.61%)         822 (1.66%)
Power, typical (mW)             16.9                17.0                17.4
==============================  ==================  ==================  ==================

Timed with 0.1.3 as a what-if, the ECO database of release 1.2 gives +0.466 ns of setup and +0.097 ns of hold.

Open
----

The README lists the open points of release 1.2.

Release 1.1
===========

Release 1.1 keeps the two signed-off databases of release 1.0, unchanged, and adds a third level: the functional ECO ``bragg_scan``, which revises the solver's two-source bearing scan on the ECO database. Its size gate stopped it before layout, so release 1.1 hands over the same two databases and views as release 1.0, with the patch for the scan revision and its tests.

What changed
------------

- The bearing scan revision (solver section of the specification, Revision of the two-source scan), as the patch ``eco/scan/bragg_scan.patch`` with its own cases, unit vectors, sign-off configuration ``signoff/bragg_scan.toml`` and size gate. The patched design reports no false second bearing in the 791 checked bins, where the released one reports five. It adds at least 4,077 cells against an ECO budget of 2,490, so no layout was made (runs record "Bearing scan revision").
- The supply feed points of every sign-off configuration come from ``signoff/bragg.feeds.toml``, which ``scripts/power_feeds.py`` generates from the grid script and the outline.
- ``make signoff`` runs the floorplan check on both routed layouts.
- ``make handoff`` and ``make handoff-eco`` route a net from every signal pin of the abstract to the edge of a trial die (runs record "Pin access of the abstract").
- The reset run adds resets while a trailer and while a readback is on the east port.
- The integration notes state which Liberty release each step and view uses, and what the PDK's newer release does to the timing of both databases (runs record "Liberty revision what-if").
- The specification states that the placement blockages at the middle row's mouths left their areas empty (runs record "Ingest window path after the Metal5 straps").

Levels
------

==============  ===========================================  ==========================================================
Level           Database                                     State
==============  ===========================================  ==========================================================
``bragg``       Frozen, built by the committed scripts       Signed off, figures as in release 1.0
``bragg_eco``   Kit update by ECO on ``bragg``               Signed off, figures as in release 1.0
``bragg_scan``  Scan revision by ECO on ``bragg_eco``        Not implemented: over its size gate (8.19% against 5%)
==============  ===========================================  ==========================================================

``bragg_scan`` has no hand-off views, and its sign-off configuration is run only for the checks that need no layout (``make scan-rtl``: lock, design, bench, coverage and mutants). Its [frozen] table and change budget are in place for the ECO when it is made.

Sign-off
--------

Release 1.1 is commit 7d6958a. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, placed beside the locked limits so that the lock check compared them, ended in SIGNOFF PASS for ``bragg`` and ``bragg_eco``, 31 checks each, the lock and record checks among them. Both databases' figures lie within the record check's 2% of ``runs/signoff.csv``: setup +0.392 and +0.280 ns, hold +0.064 and +0.069 ns for ``bragg`` and ``bragg_eco``. The run's tests of ``bragg_scan`` passed, and its size gate failed as ``signoff/pending`` lists. It took 44 minutes (runs record "Release 1.1").

Open
----

The open points of release 1.0 below stand, except the pin access of the abstract, which the trial die now routes, and the false second bearings, which ``bragg_scan`` removes in its patch but no database carries. The README lists the open points of release 1.1.

Release 1.0
===========

Release 1.0 of the Bragg-line current extractor hands two databases of the block ``bragg`` to chip integration: the frozen database, built by the committed RTL and layout scripts, and the ECO database, which takes the foundry's late kit update into the frozen routed database. Both have the same outline, pins and macros. Everything in the release is rebuilt from this repository by ``make signoff``, and nothing built is committed.

Contents
--------

=========================  ========================================================================================
Part                       Where
=========================  ========================================================================================
RTL                        ``rtl/``, top module ``bragg`` with ``NUM_SOLVERS`` = 2 and the trailer latency of 560,000
Testbench and cases        ``tb/``, ``tests/cases/`` (generated by ``model/gen_cases.py``), reference model ``model/``
Constraints                ``constraints/func.sdc`` and ``constraints/shift.sdc`` by mode, ``constraints/bragg.sdc``
                           for the layout flow
Layout scripts             ``flow/``: floorplan, pins, power grid, scan, clock tree, routing and the hand-off views
ECO                        ``eco/``: the kit update, the ECO script, its count and the what-if
Sign-off                   ``signoff/bragg.toml`` and ``signoff/bragg_eco.toml`` with the specification's limits
Documents                  Specification, interface, integration notes, verification, design review, late kit update
=========================  ========================================================================================

Hand-off views
--------------

``make signoff`` builds both databases and their views, and signs both off. The views of each database can also be built alone once its layout exists.

========================  ======================  ====================================================================
Target                    Folder                  Views
========================  ======================  ====================================================================
``make handoff``          ``build/handoff/``      Frozen database: ``bragg.gds``, ``bragg.lef``, ``bragg.v``,
                                                  ``pin_order.csv``, ``bragg_func.sdc``, ``bragg_shift.sdc``,
                                                  ``bragg_CORNER.spef`` and ``bragg_CORNER.lib`` for the slow,
                                                  typical and fast corners, and ``eco_scripts/``
``make handoff-eco``      ``build/handoff/eco/``  The same views of the ECO database
========================  ======================  ====================================================================

Each view is checked against the layout as it is written, and ``views.txt`` in each folder lists the views with their checks. The integration notes say what each view rests on and how to use it.

Figures
-------

The figures are from ``make signoff`` with ``--record`` in a clean checkout of commit 5c91a67 (runs record "Sign-off of the closure"), which ended in SIGNOFF PASS for both databases. The release run is described under Sign-off.

==============================  =====================================  ===========================  ===========================
Target                          Specification                          Frozen database              ECO database
==============================  =====================================  ===========================  ===========================
Main clock, ``func``            102.4 MHz, setup at slow, hold also    Setup +0.392 ns, hold        Setup +0.280 ns, hold
                                at fast                                +0.064 ns                    +0.069 ns
Scan shift, ``shift``           25 MHz                                 Setup +18.7 ns, hold         Met
                                                                       +0.064 ns
Port budgets                    3.9 ns west, 4.9 ns east, 4.0 ns       Met, port skew 0.099 ns      Met
                                reset
Outline                         1.6 : 1 from 53% at RTL freeze,        2,370.72 x 1,481.76 um,      Unchanged
                                3,512,000 to 3,513,700 um2             3,512,838 um2
Layers                          Metal1 to TopMetal1, grid on Metal5    Met                          Unchanged
                                and TopMetal1
Static IR drop                  At most 3% per rail                    0.050%                       0.050%
Range cell                      At most 660,000 cycles                 637,426 (workload run)       Same RTL
Trailer                         Exactly 560,000 cycles                 560,000 in every range cell  Same RTL
DRC, LVS, antennas              Clean, no waiver                       Clean                        Clean
Kit update                      No banned cell, at most 5% changed,    not applicable               0 banned, 794 changed
                                no macro, pin or outline changed                                    (1.61%), nothing frozen
                                                                                                    changed
==============================  =====================================  ===========================  ===========================

Sign-off
--------

Release 1.0 is commit dce41b8. ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with an empty build folder, ended in SIGNOFF PASS for ``bragg`` and ``bragg_eco``, 30 checks each, the record check against ``runs/signoff.csv`` among them, and nothing was open in ``signoff/pending``. It took 28 minutes. The lock check had nothing to compare in that clone, and ``signoff lock`` passes in the working tree. Later commits change only this document, the README and the run records.

Open
----

- Global route ends 3 tracks over the adjusted capacity on 3 gcell edges after repair, all with free tracks. Detailed routing ends with no violation (runs record "Metal5 straps in the gaps between rails").
- Two mutants survive: the FFT clock enable and a term of the ingest's busy, each stuck at 1, which change no output. Assertions beside the clock gates catch both in the RTL testbench, which the mutant check does not simulate.
- The fixed-point solver adds up to 2.0 degrees (median) to the two-source bearings and a spurious second bearing in 5 of 791 bins, against a double-precision MUSIC on the same covariances (verification document, Bearing accuracy). This is left for a later functional ECO, and the frozen RTL is unchanged.
- The timing models differ from the block's own timing by up to about 8.5 ps on the pessimistic side for reasons not traced, and their check allows bounds that were seen rather than derived (integration notes, Model margin).
- Whether a chip router reaches the pins through the abstract's obstruction was not tested.
- The SRAM views are the kit's. Their fast Liberty is characterized at -55 C, against -40 C for the cells.

First synthesis of the full RTL
===============================

The first synthesis of the complete RTL sized the block against its plan of
about 28,000 synthesized and 31,000 placed cells. It ran ``make synth`` at the
slow corner with the layout constraints, registers kept by name and polarity,
and every module kept as a group so that cells can be counted by unit. Two
solvers were built as planned, and one and three solvers as trials
(``make synth NUM_SOLVERS=N SYNTH_DIR=...``). The netlist with two solvers was
proved equal to the RTL, and its placed copy, after the scan swap and the
stitching, was proved equal too.

The synthesis log gives the whole::

    Note: [FLOW-040] 41990 cells, 4992 of them registers, area 1809555.1; the clock of 9.77 ns
    is met with 0.06 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Cells by unit
-------------

Figures with two solvers. Logic cells leave out buffers and tie cells, as the
sign-off size check does. The planned figures are those of the architecture plan,
section "Units and pipeline".

=======================  ======  ======  =========  =======  =========  ==============
Unit                     Cells   Logic   Registers  Banned   Planned    Cell area um2
=======================  ======  ======  =========  =======  =========  ==============
``u_solver`` (each)      11,339  10,711  1,131      138      6,500      150,575
``u_fft``                8,347   8,084   687        16       6,000      106,739
``u_ingest``             5,243   5,167   690        22       4,500      75,304
``u_output``             1,674   1,633   143        20       1,000      21,519
``u_search``             849     807     120        4        1,500      12,344
``u_control``            465     455     94         14       1,500      8,009
memory wrappers (nine)   1,728   1,493   994        0                   54,969
top, gates, reset sync   997     873     2          9                   8,973
total                    41,981  39,933  4,992      361      28,000     589,007
=======================  ======  ======  =========  =======  =========  ==============

The solver is 1.74 times its planned size and the FFT 1.39 times. Within each
solver (``cell_report.py --depth 2``), the multiplier block ``u_mac`` holds
about 5,820 cells and most of the banned gates, the sequencer and register file
3,160, the CORDIC 1,450 and the bearing scan 900. The FFT's datapath holds
8,189 of its cells, and the ingest's window 3,934. The cell
area (0.589 mm2) is closer to the plan's 0.5 mm2 than the count, since most of
the excess is small cells.

Solver count
------------

===========  ======  ======  =======  ==========  ========================  =============
Solvers      Cells   Logic   Banned   ECO budget  Changes for banned cells  Cell area um2
===========  ======  ======  =======  ==========  ========================  =============
1            30,605  29,083  225      1,530       450 to 675                438,436
2            41,981  39,933  361      2,099       722 to 1,083              589,007
3            53,678  50,696  524      2,683       1,048 to 1,572            744,374
===========  ======  ======  =======  ==========  ========================  =============

Placement of the two-solver netlist gave 47,255 standard cells, 1.126 times
the synthesized count, before the clock tree and hold repair. At that ratio one
solver would place about 34,500 cells and two about 47,300. One solver comes
nearest the planned 31,000 cells, but it takes 256 slots of 4,096 cycles for
two regions at the 256-bin cap, over 1,000,000 cycles a range cell against the
limit of 660,000. Two solvers keep the throughput and land about 16,000 cells
over the plan, within the locked ceiling of 62,000. Each banned four-input gate
costs two or three changed instances in the ECO, so the banned cells use 34 to
52% of the ECO budget with two solvers.

Longest paths
-------------

The layout estimate meets the clock with 0.06 ns to spare. The worst path into
each unit, timed with ideal clocks and wires by fan-out before any repair, is
a single-cycle product or the CORDIC step (``build/synth/unit_paths.txt``):

===========================================================  ========
Endpoint                                                     Slack ns
===========================================================  ========
``u_output/product[32]``                                     -1.80
``g_solver[0].u_solver/u_cordic/x[27]``                      -1.68
``u_fft/u_datapath/product2[32]``                            -1.65
``u_ingest/u_window/product1[30]``                           -1.26
``u_search/high[7]``                                         +1.59
===========================================================  ========

After placement and repair the same paths lead and meet the clock: the worst
is ``u_ingest.u_window.product2[30]`` at +0.86 ns, and the worst of all,
+0.42 ns, is the recovery of the solvers' resets.

Register matching
-----------------

The sign-off checks equiv and rtl were run on the placed design in place of
the final layout, to see that the kept registers let the rtl check follow the
netlist. Both passed, with scan enable and test mode at 0. The rtl check took
286 s and notes that 354 of 17,094 compare points, bits of the solvers'
products and CORDIC, rest on 20,000 random cycles rather than a proof.

Not checked
-----------

Equivalence holds ``test_mode`` at 0, so the reset bypass of test mode is left
to the scan shift simulation. The synthesis slacks rest on estimated wires and
ideal clocks. The layout constraints were read again after a trial clock tree
on the placed design, and the port delays then counted from the register
nearest the mean arrival (1.82 ns); that tree was not the flow's, and nothing
was repaired after it.

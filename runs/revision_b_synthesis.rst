Revision B: first synthesis and band B
======================================

Revision B (specification, Revision B) was synthesized from ``design_b.json`` on the updated kit: the PDK's cell Liberty 0.1.4 and the four banned cells barred (``make b-synth``, commit afa981d). The run decided how band B is to hold the larger solvers.

Figures
-------

The cell report of ``build/bragg_b/synth`` against the released netlist of the same commit::

    unit                          cells      logic    buffers       ties  registers     banned     macros   cell_um2
    g_solver[0].u_solver          13628      12960        668          0       1235          0          0     176700
    g_solver[1].u_solver          13586      12855        731          0       1235          0          0     176757
    u_output                       1645       1609         36          0        143          0          0      21410
    total                         46546      44281       2263          2       5200          0          9     643188
    banned: sg13g2_nand4_1 0, sg13g2_nor4_1 0, sg13g2_nor4_2 0, sg13g2_dlygate4sd1_1 0

==============================  ==========  ==========
Figure                          Released    Revision B
==============================  ==========  ==========
Synthesized cells               42,436      46,546
Cell area (um2)                 596,880     643,188
Solvers (um2)                   308,595     353,457
Banned instances                390         0
Core used by cells and macros   53.1%       54.4%
==============================  ==========  ==========

Synthesis estimated the clock met with 0.21 ns to spare, on ``g_solver[1].u_solver/value_two[21]``, the squarer's result register.

Band B
------

The floorplan check (``make b-check``, now with a band report) splits the core at the middle of the middle row (y = 633.87 um). Band B has 897,502 um2 of free rows outside macros, halos and channels, and band A 1,013,014 um2. The solvers and the output sequencer take 374,867 um2 synthesized, 0.42 of band B, and with scan flip-flops and repair about 0.52.

The same report on release 1.2's rebuilt placement showed that the released plan was never held: 85.5% of solver 0's cells and 46.8% of solver 1's lay north of the middle row, and 65% of the ingest's south of it. A first placement of revision B with the released settings put 99% of solver 1 north of the middle row and 85% of the ingest south of it.

Decision
--------

Band B is held by a placement region during global placement, with a placement density of its own (the runs record "Revision B placement" gives the trials). PAT0 and PAT1 stay where they are, because the core west of PAT0 is already band B's and moving the pattern tables frees no area. The output sequencer stays in band B.

Not checked
-----------

The per-unit figures count cells by instance name, so logic that synthesis moved across a unit's border counts with the top level (808 to 990 cells).

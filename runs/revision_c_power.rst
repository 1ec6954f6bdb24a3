Revision C power
================

Revision B drew 18.335 mW on the workload at the typical corner, 0.956 mW more than the ECO database that it replaced. This record gives where that power went and what each lever of revision C took back. Every figure is sign-off's power over the whole ``workload`` run on revision B's cases, in mode ``func`` at the typical corner, from time 0 (``workload_ns`` 12,478,250 in both). ``scripts/power_breakdown.py`` splits sign-off's ``power/instances.tsv`` by unit and group, and its sum equals sign-off's ``power_mw``.

Breakdown of revision B
-----------------------

From the release 2.0 run (commit 18f642a), the solvers drew 12.396 mW of the 18.335 mW:

=====================  ========  =========
Group                  Solvers   Block
=====================  ========  =========
Clock network          2.691     4.491
Register clock pins    6.888     9.331
Registers              0.263     0.445
Combinational          2.549     3.912
Macros                 0         0.143
Leakage                0.005     0.014
All                    12.396    18.335
=====================  ========  =========

Each solver's clock ran whenever the solver was busy, 70.1% of the workload's cycles, while each of its register groups loads in one phase. The clock pins of the registers that the new gates take drew 6.651 mW in both solvers: 3.121 mW the Jacobi registers (1,282), 1.682 mW the multiplier stages (428), 1.369 mW the scan (528) and 0.479 mW the CORDIC (160). The block's top-level cells, almost all of them added by layout, drew 0.969 mW, 0.748 mW of it in 6,244 repair buffers and 0.017 mW in 1,126 hold cells.

Levers
------

Each lever was laid out in the same run of revision C (commit given in the runs table), and its saving is read from the breakdowns of both revisions.

================================  =========================  ==========  ==========
Lever                             Group                      Expected    Measured
================================  =========================  ==========  ==========
Jacobi gate                       register clock pins        1.76 mW     1.730 mW
Scan gate                         register clock pins        0.60 mW     0.591 mW
Multiplier stage gates            register clock pins        0.71 mW     0.531 mW
Rotation gate                     register clock pins        0.28 mW     0.233 mW
Solvers' tree below the gates     clock network              -           0.759 mW
Held multiplier operands          combinational (solvers)    -           0.128 mW
FFT placement                     FFT, all groups            small       -0.008 mW
Repair margin 0.08 ns             top-level cells            up to 0.75  0.024 mW
Recovery stage                    all                        0.04 mW     0.048 mW
================================  =========================  ==========  ==========

The gates give their expected saving within 0.18 mW. The multiplier stage gates fall short because revision C's four enable pipeline registers and its three clock gate cells run with the solver. The clock tree below the gates, which the budget did not estimate, is the second largest saving. The FFT region shortened the FFT's memory nets from 73,664 to 42,198 fF in all (runs record "Revision C closure"), but their switching was a small part of the FFT's 1.099 mW, and the FFT's tree grew by 0.015 mW, so the lever shows no saving at the workload's FFT duty of 14.6%. The smaller repair margin removed 323 of the 6,244 repair buffers (5,921 remain). Most of them are repair of slew, capacitance and fanout, which the margin does not change. The recovery stage's saving is sign-off's power of the closed database before it (14.330 mW, from ``signoff run --only power`` on that DEF) less the final figure: its 1,159 smaller cells save 0.048 mW.

Result
------

==============================  ==================  ==================
Figure                          Revision B          Revision C
==============================  ==================  ==================
``power_mw``                    18.335              14.282
Solvers (mW)                    12.396              8.437
``workload_ns``                 12,478,250          12,478,250
``workload_energy_nj``          228,788             178,220
==============================  ==================  ==================

Revision C draws 4.053 mW less than revision B, 22%, against the locked goal of at most 16.5 mW. A first layout of revision C with revision B's repair margin of 0.4 ns and no recovery stage drew 14.085 mW (``signoff run --only power``), with setup at +0.411 ns. The solvers give 3.959 mW of it, well over the 0.9 mW that the plan asked of them.

Not checked
-----------

- Glitch power is not counted: sign-off's activity comes from a run without cell delays.
- The FFT's phase-exclusive registers and the memory enables were not tried, because the breakdown bounds their saving below 0.15 mW each.

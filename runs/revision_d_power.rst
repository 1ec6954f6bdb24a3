Revision D power
================

The locked limits time revision D's workload at its own period: sign-off's power of the final netlist over the whole ``workload`` run on revision B's cases at ``+period_ns=8.87784``, in mode ``func`` at the typical corner, from time 0. The run is revision C's 1,277,724 cycles, and the testbench rounds the half period to 1 ps, so ``workload_ns`` is 11,343,631, inside the window of 11.3 to 11.4 ms. The energy goal is at most 196,000 nJ, revision C's 178,220 plus 10%.

Revision D's figures come from the sign-off run on its final layout (runs record "Revision D closure", last row), and revision C's from the release 3.0 run. ``scripts/power_breakdown.py`` splits each by group and unit, and energy is the power times each run's ``workload_ns``.

=====================  ===========  ============  ===========  ============  ==========
Group                  Revision C   Revision C    Revision D   Revision D    Energy
                       (mW)         (nJ)          (mW)         (nJ)          change (nJ)
=====================  ===========  ============  ===========  ============  ==========
Clock network          3.659        45,658        3.563        40,417        -5,241
Register clock pins    6.247        77,952        6.863        77,851        -100
Registers              0.466        5,815         0.489        5,547         -268
Combinational          3.753        46,831        4.266        48,392        +1,561
Macros                 0.143        1,784         0.159        1,804         +19
Leakage                0.013        162           0.014        159           -3
All                    14.282       178,214       15.353       174,159       -4,056
=====================  ===========  ============  ===========  ============  ==========

The sum of revision C's rows differs from its ``workload_energy_nj`` of 178,220 by rounding. By unit, the solvers drew 8.989 mW (101,968 nJ against 105,279), the FFT 1.238 mW (14,043 against 13,813), the top-level cells 1.111 mW (12,603 against 11,792) and the output sequencer 0.849 mW (9,631 against 11,393).

The energy that a cycle switches hardly depends on the period, so the register clock pins, the registers and the macros take the same energy in fewer nanoseconds, and their power rises by about the ratio of the periods, 1.1. The clock network took 5,241 nJ less. Revision D's tree, built anew on its own placement, has 1,160 cells against revision C's 1,197, with 704 ``sg13g2_inv_4`` and 205 ``sg13g2_inv_8`` where revision C has 576 and 367. No lever was aimed at it. The combinational logic took 1,561 nJ more: repair at the shorter period sized up more cells and added buffers, most of them top-level cells. Leakage is a power, so its energy falls with the run's length.

``workload_energy_nj`` is 174,159, 2.3% below revision C's and 21,841 nJ inside the goal. ``power_mw`` is 15.353.

Not checked
-----------

Glitch power is not counted, because sign-off's activity comes from a run without cell delays. Revision D's first layouts drew 174,309 to 181,446 nJ (runs record "Revision D closure"), and no lever was laid out for power alone.

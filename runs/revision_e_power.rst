Revision E power
================

The locked power definition is revision D's: sign-off's power of the final netlist over the whole ``workload`` run on revision B's cases, mode ``func``, typical corner, from time 0, at 8.87784 ns. Revision E must take at most 177,700 nJ, revision D's 174,159 plus 2%, rounded up, because its shorter die should shorten the wires.

Result
------

=========================  ==============  ==============
Figure                     Revision D      Revision E
=========================  ==============  ==============
``power_mw``               15.353          15.556
``workload_ns``            11,343,631      11,343,631
``workload_energy_nj``     174,159         176,465 (goal at most 177,700)
Wire length (um)           4,159,640       4,814,133
Cell area (um2)            804,539         803,625
=========================  ==============  ==============

Revision D's figures are release 4.0's, revision E's those of the record run of commit b4fc721 (``make signoff-e SIGNOFF_FLAGS=--record``).

By unit
-------

``make e-breakdown`` sums sign-off's per-instance power by unit and group (``scripts/power_breakdown.py``):

===============  ==========  ==========  ========
Unit (mW)        Revision D  Revision E  Change
===============  ==========  ==========  ========
Solver 0         4.525       4.733       +0.208
Solver 1         4.464       4.471       +0.007
FFT              1.238       1.322       +0.084
Top level        1.111       1.094       -0.017
Output           0.849       0.874       +0.025
Pattern tables   0.693       0.715       +0.022
Control          0.793       0.689       -0.104
Spectrum         0.534       0.532       -0.002
Holding          0.451       0.449       -0.002
Shared tree      0.409       0.349       -0.060
Ingest           0.104       0.126       +0.022
Cosine table     0.112       0.118       +0.006
Search           0.031       0.045       +0.014
Reset            0.039       0.040       +0.001
All              15.353      15.556      +0.203
===============  ==========  ==========  ========

Revision E takes 1.3% more energy than revision D, within the goal's 2%. Solver 0 and the FFT take most of the rise, and the shared tree and the control less. The wires did not get shorter. Band A is too low to hold the ingest under the FFT, as revision D does, so the two lie side by side, and both reach the three spectrum buffers along the band. Sign-off's routed wire length is 4.81 m, 15.7% more against revision D's. The first layout that passed timing, at revision D's repair margin of 0.08 ns, took 179,260 nJ. Repairing setup to zero took 0.47 mW off between two layouts that differ only in the margin (runs record "Revision E closure"). A layout with revision C's FFT region under the three spectrum buffers shortened the wire to 5.51 m at global routing but lost 1.55 ns of setup after routing, and was not pursued.

Not checked
-----------

The breakdown's groups are sign-off's per-instance power; wire capacitance is not split from pin capacitance. No recovery stage was tried on revision E.

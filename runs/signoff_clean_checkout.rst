Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit bb7b23c, with ``build/`` a link to an empty folder. It synthesized the RTL, ran the layout flow to GDS (with the scan chains ending away from the memory capture registers, runs record "Scan chain ends and unknown scan outputs"), passed the floorplan and scan target check, the scan shift through all 8 chains of 633 flip-flops, the four-state check of the final netlist and the hand-off views, and then ran the whole sign-off at 6 cores. The run took 34 minutes, of which the sign-off command took 30 and its DRC 10. The figures went into ``runs/signoff.csv``.

The sign-off report gives::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        10 of 10 items passed, 21 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    3 of 3 items passed, 94 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   19 of 19 items passed, 125 s
    PASS  corners      12 of 12 items passed, 126 s
    PASS  slack        42 of 42 items passed, 126 s
    PASS  exceptions   3 of 3 items passed, 443 s
    PASS  clocks       10 of 10 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 444 s
    PASS  sdc          20 of 20 items passed, 445 s
    PASS  routing      6 of 6 items passed, 460 s
    PASS  power        3 of 3 items passed, 593 s
    PASS  macros       15 of 15 items passed, 666 s
    PASS  equiv        6 of 6 items passed, 680 s
    PASS  lvs          12 of 12 items passed, 701 s
    PASS  gatesim      14 of 14 items passed, 711 s
    PASS  ir           2 of 2 items passed, 802 s
    PASS  rtl          7 of 7 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1807 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bragg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ====================  ===========================================
Figure                            Value                 Note
================================  ====================  ===========================================
Setup WNS (ns)                    +0.569                func, slow corner; shift +18.7
Hold WNS (ns)                     +0.071                func and shift, fast corner; +0.316 at slow
Clock latency, skew (ns)          1.81, 0.113           slow corner
Port skew (ns)                    0.073
Clock slew (ps)                   53                    typical corner, limit 150
Power (mW)                        17.2                  workload, typical corner; clock 4.5
Static IR drop                    0.052%                0.62 mV, against the specification's 3%
Placed cells                      48,621                utilization 56.8%
Wire length (um)                  3,318,869             Metal2 to Metal5 only
Coverage, lines and branches      99.8%, 99.4%
Mutants caught                    29 of 30, 18 of 20
================================  ====================  ===========================================

The three mutant survivors of this run were test_mode stuck at 0 in the reset synchronizer, and the FFT clock enable and the ingest's busy term stuck at 1. The first is caught since the configuration run checks a reset in test mode. The two enables only keep a clock running longer, which no port shows.

The run was repeated in a fresh clone of commit 64e03ae, which adds the test-mode reset check to the testbench, without ``--record``. It ended ``SIGNOFF PASS bragg: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record check passing against the figures of the first run, with the same slack, area and power. The mutant check then caught 30 of 30 mutants over all modules and 18 of 20 in control logic, and the branches reached 99.5%. The two survivors are the FFT clock enable and a term of the ingest's busy, each stuck at 1. The run took 30 minutes.

Revision G power
================

Revision G's goal is at most 181,400 nJ on the locked workload: revision F's 176,598 nJ, plus the reads of the 1024x64 by the typical Liberty (45.86 pJ more in each of 92,160 bearing steps, 4,227 nJ), plus 0.3% for the new registers and wires (review finding G1). Sign-off's power on revision G's first routed database (record run of ``signoff/bragg_g.toml``) reads 15.172 mW over the workload's 11,343,631 ns, 172,104 nJ, within the goal and 4,494 nJ below revision F's.

Breakdown
---------

The groups are sign-off's. The units come from ``make g-breakdown`` and from the same script on revision F's instances of release 6.0's run, in mW.

========================================  ==============  ==============
Group                                     Revision F      Revision G
========================================  ==============  ==============
Clock network                             3.486           3.284
Sequential                                7.403           7.356
Combinational                             4.517           4.328
Macros                                    0.162           0.204
Leakage                                   0.014           0.014
Total (``power_mw``)                      15.568          15.172
Pattern tables (wrappers and broadcast)   0.608           0.551
Of them, the pattern macros               0.036           0.078
Solvers                                   8.622           8.387
Shared tree                               1.327           1.317
========================================  ==============  ==============

The pattern tables take less in revision G than in revision F. Revision F's two wrappers loaded their read registers at every edge of the pattern window on the pattern clock, 128 flip-flops in all, and their clock pins drew 0.419 mW. Revision G's capture register loads twice and the broadcast stage once in each four-cycle step, each behind its own gate, and their clock pins draw 0.361 mW together with the kept word. The solvers draw 0.235 mW less, 0.125 mW of it in their clock network and 0.099 mW in their logic, and the block's wire is 3.1% shorter (4,555,196 um against 4,699,665 um), with 77 fewer tree cells.

Macro read energy
-----------------

The pattern macros' share rises by 0.042 mW, 477 nJ on the workload, where the plan's Liberty figures give 4,227 nJ. The macro's Liberty gives its read energy on the rising edge of ``A_CLK`` with the condition ``A_MEN & A_REN``, and sign-off's power weighs it by the clock pin's toggle rate times the probability of that state, taken apart. The pattern clock is gated to the solve window, and the enables are high in half of its cycles there, so the product counts only a part of the reads that happen. This explanation comes from the Liberty and the figures, not from a separate power run, and the macros' share in this record rests on the macro's Liberty model as sign-off reads it, so it is an estimate. Taken at the plan's full 4,227 nJ instead of sign-off's 477 nJ, revision G would take about 175,854 nJ, still within the goal and below revision F's 176,598 nJ as sign-off gives it. Revision F's macro share rests on the same weighing.

Coupling what-if on the routed database
=======================================

Before the late kit update is applied, the frozen routed database was timed again with the coupling capacitance of Metal2 to Metal5 raised as the update states, to size the ECO. ``make eco-whatif`` extracted the final DEF (the database after the scan chain end change, commit 55da53e) twice in OpenROAD, once with the kit's rules and once with the rules that ``make eco-kit`` writes, in which only the lateral coupling terms of those layers are multiplied by 1.15. The derivation of the shares and scales is in the ECO document. Nothing of the frozen design changed because of this run.

The session reads the specification's SDC after the parasitics and uses the nominal rules at both corners, so its slacks measure the change that the update brings, not sign-off slack (sign-off scales the rules by 1.12 at the slow corner and 0.88 at the fast one)::

    whatif: figure               kit    scaled    change
    whatif: setup_slow_ns      0.422     0.396    -0.026
    whatif: setup_slow_tns     0.000     0.000    +0.000
    whatif: hold_fast_ns      -0.003    -0.003    -0.000
    whatif: hold_fast_tns     -0.003    -0.003    -0.000
    whatif: total_cap_pf     521.429   549.239   +27.809

==================================  ==============  ==============
Figure                              Kit rules       Updated rules
==================================  ==============  ==============
Extracted capacitance (pF)          521.4           549.2 (+5.3%)
Setup WNS, slow library (ns)        +0.422          +0.396
Hold WNS, fast library (ns)         -0.003          -0.003
Banned instances                    390             390
Changes to replace them             780             780
ECO budget (5% of 48,576 cells)     2,428           2,428
==================================  ==============  ==============

The banned instances are 301 sg13g2_nand4_1 and 89 sg13g2_nor4_1, and no sg13g2_nor4_2 or sg13g2_dlygate4sd1_1, because hold repair leaves the two short delay gates out. Each four-input gate becomes two cells, so the replacements take about a third of the budget. No four-input gate has less setup slack than the delay of the added stage (0.17 ns at the slow corner), so none of the replacements is expected to fail setup.

No path fails setup under the updated rules. The coupling rise costs 26 ps of setup on the worst path and moves hold by less than 1 ps. The hold figure of -3 ps is this session's, with nominal RC at the fast corner, on an input port path into the reset synchronizer. Sign-off of the same database, with minimum RC at the fast corner, gives positive hold slack, so the ECO will see whether the update needs hold repair at all.

Not covered: shift mode, the typical corner, and coupling between wires two or more tracks apart, which the kit's rules keep in the fringe term and the update leaves unchanged (see the ECO document).

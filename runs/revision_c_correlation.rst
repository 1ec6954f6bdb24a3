Revision C correlation
======================

Revision B's flow repaired setup to 0.4 ns past zero, a figure taken from the one path on which the flow's estimate read sign-off worst. Revision C takes its repair margin and the floors of its recovery stage from every endpoint within 0.5 ns of sign-off's worst, on revision B's released layout.

``scripts/correlation.py`` times the same database twice with the router's timer and the same cells and constraints (``constraints/func.sdc`` and ``constraints/revision_b_ports.sdc``, cell Liberty 0.1.4): once at global route with the flow's estimated wires (``5_1_grt.odb``, the platform's scaled RC), once routed with the wires extracted as sign-off extracts them (``openroad`` with the updated rules, at 1.12 and 0.88 pF for the slow and fast corners). Both are compared, endpoint by endpoint, with the slack in sign-off's own timing table of the release 2.0 run (``timing/func/<corner>/sta.tsv``). ``make c-correlation C_CORRELATION_SIGNOFF=<folder>`` runs it, and ``make c-correlation-test`` shows it refusing a SPEF with one net taken out. It also fails on a database without wires, on constraints that time nothing and on fewer than two endpoints in the window.

Flow estimate against sign-off
------------------------------

==============================================  ==================  ==================
Figure                                          Setup, slow         Hold, fast
==============================================  ==================  ==================
Endpoints within 0.5 ns of sign-off's worst     37 of 10,963        9,994 of 10,963
Worst slack, sign-off / estimate (ns)           0.184 / 0.415       0.068 / 0.099
Estimate minus sign-off, median (ns)            0.081               0.008
95th percentile / largest (ns)                  1.299 / 1.484       0.034 / 0.252
Endpoints where the estimate is optimistic      31                  7,428
==============================================  ==================  ==================

The setup spread has two classes. The 27 ingest endpoints and the ready output are read between 0.08 ns pessimistic and 0.15 ns optimistic. Ten endpoints in the solver's multiplier operands and CORDIC, the output's record data and the control's counter are read 0.55 to 1.48 ns optimistic. On the worst of them the last net was estimated at 58 fF and extracted at 142 fF, because detailed routing took it round a detour. In all, 871 nets gained more than 50 fF in detailed routing, while the total wire capacitance rose only by a factor of 1.165, so the large spread comes from detours on a few nets and not from a bias of the estimate.

A margin that covered the detours would make repair aim 1.5 ns past zero on every path, and add buffers that sign-off does not need. Revision C's repair margin is therefore the median of the spread, 0.08 ns (``SETUP_SLACK_MARGIN``), and the detoured endpoints are left to the closure stage, which repairs the routed database on extracted wires. Hold keeps the margin of 0.1 ns: the hold cells of revision B draw 0.017 mW on the workload (runs record "Revision C power breakdown"), so a smaller hold margin would save nothing worth the risk.

Recovery timer against sign-off
-------------------------------

The recovery stage times the routed database with extracted wires, so its floors rest on the spread of that timing against sign-off's:

==============================================  ==================  ==================
Figure                                          Setup, slow         Hold, fast
==============================================  ==================  ==================
Endpoints within 0.5 ns of sign-off's worst     37                  9,994
Worst slack, sign-off / router (ns)             0.1838 / 0.1826     0.0681 / 0.0682
Router minus sign-off, median (ns)              0.0055              0.0000
Largest optimism (ns)                           0.0057              0.0014
==============================================  ==================  ==================

The recovery's setup floor is sign-off's margin of +0.044 ns plus 0.006 ns, 0.050 ns, and its hold floor 0.002 ns. Each round of the recovery is extracted again and checked against +0.044 ns and 0 ns before it is taken, because nets routed again after sizing can slow a path near the floor.

Revision C's own layout
-----------------------

``make signoff-c`` repeats the correlation on revision C's first routed database, against its own extraction (the closure stage's SPEF) rather than sign-off's, because sign-off times the database after closure and recovery. In the record run of revision C:

==============================================  ==================  ==================
Figure                                          Setup, slow         Hold, fast
==============================================  ==================  ==================
Endpoints within 0.5 ns of the extracted worst  64 of 16,261        10,089 of 16,261
Worst slack, extracted / estimate (ns)          -0.122 / +0.010     +0.012 / +0.089
Estimate minus extraction, median (ns)          0.183               0.007
95th percentile / largest (ns)                  0.272 / 1.071       0.040 / 0.190
==============================================  ==================  ==================

With the margin of 0.08 ns the routed database missed setup at three endpoints, by 0.122 ns at worst, and the closure stage repaired them with two smaller cells. The median optimism on revision C's own layout is 0.18 ns, more than revision B's 0.08 ns, so a margin taken from it would have added repair buffers that the closure stage did not need.

Not checked
-----------

- Only mode ``func`` is correlated. Mode ``shift`` had more than 18 ns of setup slack in revision B.

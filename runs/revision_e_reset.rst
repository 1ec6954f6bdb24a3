Revision E reset synchronizer
=============================

In revision D, ``rst_n`` reaches the two-stage reset synchronizer through five ``sg13g2_dlygate4sd3_1`` cells, which add 3.184 ns at the slow corner. The chip must therefore deliver ``rst_n`` 1.479 ns before the clock at the slow corner, where revision C asked for it 0.990 ns after the clock. This record traces the cells to their cause on revision D's closed layout of the release 4.0 run, and gives the fix in revision E's layout.

Trace on revision D
-------------------

The routed layout was read as DEF with the closure stage's extracted parasitics, one corner per session as sign-off times it, and once with the flow's own constraints and both corners in one session as the flow times them. The placed and tree databases were read for the cells' history.

- Placement left no delay cell on the net. The tree stage's hold repair put in two, after reading the synchronizer's second stage as its worst hold endpoint (``-0.805 | -2.684 | u_reset_sync.second_q$_DFF_PN0_/RESET_B``), and the repair at global routing turned two buffers into delay cells and added a fifth.
- The synchronizer sat 190 um north of the pin, and its clock arrived within 0.06 ns of the mean of all registers at both corners (2.361 ns at slow and 0.996 ns at fast). Its clock is not late.
- The flip-flop's removal time is negative at these slews (-0.245 ns at slow, -0.081 ns at fast).
- The layout's constraints (``constraints/revision_d/layout_ports.sdc``) set the earliest arrival of ``rst_n`` to the fast corner's mean arrival as a number, 1.010 ns. The flow repairs hold at both corners in one session, so at the slow corner that 1.010 ns met a synchronizer clock near 2.5 ns. Sign-off counts the earliest arrival from the reference register at each corner.

=============================  =========  =========
Removal slack (ns)             Slow       Fast
=============================  =========  =========
Sign-off, with the cells       +2.853     +1.195
Sign-off, without them         -0.009     -0.025
Layout, with the cells         +1.709     +1.309
Layout, without them           -1.153     +0.090
=============================  =========  =========

"Without them" is the slack less the cells' delay, not a rebuilt layout. Sign-off's small shortfall without the cells is the on-chip variation between the reference register's early clock and the synchronizer's late one, plus 0.05 ns of hold uncertainty, which one delay cell covers. The layout's reading at the slow corner was 1.144 ns worse than sign-off's, and that false miss took the other four.

Fix in revision E
-----------------

- ``constraints/revision_e/layout_ports.sdc`` keeps revision D's numeric budgets for the ready path (the late budgets of ``rst_n`` and ``s_axis_tready`` and the early budget of ``s_axis_tready``), but leaves the earliest arrival of ``rst_n`` at the block's reference register, as sign-off has it, so each corner counts from its own clock.
- ``flow/revision_e/global_place.tcl`` places both flip-flops of the synchronizer beside the ``rst_n`` pin, east of the ready path's cells, after global placement.

On revision E's closed layout, the ``rst_n`` net runs from the pin through its input buffer, one ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_1`` to both flip-flops, which sit beside the pin at y = 680.19 um (record build of commit b4fc721; trial run C had the same structure). The ready path keeps its own input buffer and AND gate between the two pins, at y = 679.04 to 681.34 um.

``rst_n`` arcs
--------------

The hand-off models of revision D (release 4.0) and revision E (record build of commit b4fc721), read by ``scripts/interface_compare.py``, in ns against the rising edge at the ``clk`` pin:

==============  =========  =========  =========
Arc             Slow       Typical    Fast
==============  =========  =========  =========
Setup, D        1.479      0.933      0.664
Setup, E        -1.007     -0.599     -0.354
Hold, D         -0.778     -0.485     -0.353
Hold, E         1.486      0.906      0.564
==============  =========  =========  =========

Revision E lets ``rst_n`` arrive up to 1.007 ns after the clock edge at the slow corner, where revision D needed it 1.479 ns before, and asks it to stay 1.486 ns after the edge. Both figures count from the ``clk`` pin. The chip drives ``rst_n`` from its own reset synchronizer clocked at the block's mean arrival, 2.4 ns after the pin at the slow corner, so its output changes later than the hold arc asks (integration notes, Revision E).

Not checked
-----------

The repair at global routing in revision D was not replayed; its three cells are deduced from the cell masters in the tree stage's and the closed databases.

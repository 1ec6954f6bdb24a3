Revision D trial
================

Before any RTL change, revision C's RTL was laid out in revision D's flow at 8.87784 ns: synthesis, placement, the clock tree and the repair after it, hold repair included. The design file held revision C's file list, and the layout's constraints were revision D's (``constraints/revision_d/``) with the west inputs' hold target at the specification's 0 ns. A second run kept revision C's inherited target of -0.25 ns (``constraints/revision_b_ports.sdc``) and is otherwise the same. Both ran at 8 and 6 threads from the same synthesized netlist.

Slack was read by ``make d-classes`` (``flow/revision_d/path_slack.tcl`` and ``scripts/path_classes.py``) at the slow corner with sign-off's functional constraints (``constraints/revision_d/func.sdc``: scan and test mode held off, 5% derates, 0.3 ns of setup uncertainty), on the placement's wire estimate. The placed database is read with ideal clocks, and the database after the tree with propagated clocks, from which the port budgets count. Hold was read the same way at the fast corner. Every figure here is an estimate before routing.

Placed, ideal clocks
--------------------

The worst endpoint of each unit with negative slack, with the count of failing endpoints:

==============================  ==========  =======  ============================================================
Unit                            Worst (ns)  Failing  Worst path
==============================  ==========  =======  ============================================================
Output sequencer                -2.774      8        ``u_search.region_low1[3]`` to ``u_output.m_rec_data[43]``
Control                         -2.731      5        ``u_search.region_low1[3]`` to ``u_control.remaining[8]``
Solver 1, CORDIC                -0.289      2        ``step[2]`` to ``u_cordic.x[27]``
Pattern table 0, read data      -0.174      3        ``u_pat0.u_macro/A_DOUT[48]`` to ``u_pat0.rdata[48]``
Pattern table 1, read data      -0.101      5        ``u_pat1.u_macro/A_DOUT[26]`` to ``u_pat1.rdata[26]``
==============================  ==========  =======  ============================================================

Every other unit had at least +0.117 ns, and the ready path from ``rst_n`` +0.156 ns with ideal clocks. The flow's own constraints, which leave the scan controls free with the west interface's 3.9 ns, read -3.122 ns at the same stage, on the scan-enable paths into the flip-flops' select pins. Sign-off's functional mode holds those ports constant and its shift mode gives them 29.7 ns.

After the tree and hold repair
------------------------------

=========================  ==========  =======  ==========  ============================================================
Class                      Setup (ns)  Failing  Hold (ns)   Worst setup path
=========================  ==========  =======  ==========  ============================================================
``rst_n`` to ready         -0.263      1        -0.089      ``rst_n`` to ``s_axis_tready``
Registers                  +0.110      0        +0.101      ``u_output.scale[2]`` to ``u_output.product[32]``
Memory read data           +0.694      0        +1.369      ``u_pat1.u_macro/A_DOUT[61]`` to ``u_pat1.rdata[61]``
West inputs                +0.704      0        +0.102      ``s_axis_tdata[77]`` to ``u_ingest.u_registers.errors[15]``
Clock gate enables         +1.470      0        +0.405      ``u_control.cell_done`` to the spectrum buffers' gate
East outputs               +2.318      0        +0.091      ``u_output.m_rec_data[23]`` to ``m_rec_data[23]``
Reset                      +3.382      0        +0.073      ``rst_n`` to ``u_reset_sync.first_q``
Memory inputs              +4.897      0        +0.101      ``u_hold1.write_q`` to ``u_hold1.u_macro/A_REN``
=========================  ==========  =======  ==========  ============================================================

With revision C's hold target of -0.25 ns on the west inputs, hold repair put delay behind their buffers, and their setup fell from +0.704 to +0.301 ns (``s_axis_tvalid`` to ``u_ingest.u_window.sample_q[70]``), with hold at +0.356 ns. The other classes moved by less than 0.1 ns.

Diagnosis and what followed
---------------------------

- The record count of the trailer was an adder in the control unit on the regions that the search unit holds, and its sum crossed the die to the output sequencer's trailer word and to the control's bin counter. At placement the adder's carry chain sat on those wires. Revision D keeps the count as a register in the search unit, loaded in the cycle that stores a region, so only wire crosses the die (specification, Revision D).
- The ready path is the AND of the ingest's ready register and ``rst_n``, with 0.678 ns from pin to pin at the new period. Its input buffer also drove the reset synchronizer, and hold repair at the fast corner wants delay on it. Revision D gives the AND gate an input buffer of its own, places the gate and both port buffers between the two pins, and keeps repair off the path (runs record "Revision D closure").
- The west inputs keep the specification's 0 ns as their layout hold target, which leaves 0.40 ns more setup than revision C's target at the new period, with hold at +0.102 ns.
- The CORDIC and the pattern tables' read data stayed within -0.444 ns at placement, and the SRAMs' early clocks take the read data past zero after the tree.

Not checked
-----------

The trial was not routed or signed off. The hold figures come from a session with the fast corner alone, on the same wire estimate.

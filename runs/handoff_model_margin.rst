Hand-off model margin
=====================

The hand-off now writes each database's timing models and constraints with the cell Liberty revision that the database is timed with: 0.1.3 from the platform for ``bragg`` and 0.1.4 from the PDK for ``bragg_eco``. Every session that reads a cell Liberty stops on another revision. With the views rewritten, the setup of the models still lay up to 4.8 ps (``bragg``) and 8.5 ps (``bragg_eco``) beyond the range that the check explained, inside the 10 ps allowance. The runs below traced that difference to its cause.

The views were built with::

    make handoff HANDOFF_OUT=$OUT HANDOFF_WORK=$WORK HANDOFF_THREADS=2 PIN_ACCESS_THREADS=2
    make handoff-eco HANDOFF_ECO_OUT=$OUT/eco HANDOFF_ECO_WORK=$WORK/eco HANDOFF_THREADS=2 PIN_ACCESS_THREADS=2 ECO_WORK=$SCRATCH
    make handoff-test HANDOFF_OUT=$OUT HANDOFF_WORK=$WORK

``OUT`` and ``WORK`` are folders beside the release views, and ``ECO_WORK`` points the links of the PDK's cell Liberty into a scratch folder, so that ``build/eco`` stayed as it was. The databases are those in ``build/flow/final`` and ``build/eco/final``, the latter still the ECO database of release 1.1. Each target took about two minutes on two threads.

Cause
-----

The experiments ran the model's session and the port timing's session side by side on copies of their scripts, with one change at a time before ``write_timing_model``. Removing the derates shrank the difference by about 5% and left it in place. Ideal clocks left it too. On ``bragg_eco`` at the slow corner, without derates and with ideal clocks, the falling setup of ``s_axis_tdata[92]`` into ``u_ingest.u_registers.errors[15]`` read 3.58701 ns in the model and 3.57062 ns in the block's timing. Assigning the register data pin the block's own falling slew (0.084 ns) left the model unchanged, so the register slew was not the cause. Assigning every input pin along the path its own rising and falling slew gave 3.57062 ns in the model. The three pins that mattered (``u_ingest._0314_/A_N``, ``u_ingest._0316_/A`` and ``u_ingest._0324_/D``) follow ``u_ingest._0314__eco``, a three-input NAND whose other inputs come from the input buffers of two other ``s_axis_tdata`` bits. Holding those side inputs alone at their slews also gave 3.57063 ns.

The writer therefore sees larger slews on the other inputs. Timing the block with every other data input at a fixed slew gave::

    exp: others at 0 fall setup 3.57062
    exp: others at 1.263 fall setup 3.57834
    exp: others at 2.505855 fall setup 3.58707

The last value, the last index of the model's slew tables, matches the model to 0.06 ps. The writer characterizes one input at a time and holds the others at that slew. Early analysis keeps the smaller of two slews, so hold is not affected. In the model's session, holding the load pins of every data input at their slews for zero port slew made every setup and hold value equal to the block's zero-slew timing to 0.01 ps, on both databases. With the clock tree pins held as well, this held at all three corners.

The register slew reason in the integration notes rested on the same path into ``errors[15]``, where the value at the worse register slew happened to lie close to the model. The remaining delay spread was traced only in part. The model holds an early and a late table for each delay arc, 3.9 ps apart on ``m_rec_data[37]`` at the slow corner, where the block's timing without derates has one arrival. Holding every clock tree input pin and register clock pin at the block's own slews removed it, which places its source in the slews that the writer computes on the clock tree.

Fix
---

The port timing now times each input a second time with every other data input at the cell library's ``default_max_transition`` (2.5074 ns), in place of the timing with register data pins at their worse slew. The check accepts a setup or hold between the two values with the 1 ps margin and no further allowance. The allowances of 10 ps (pessimistic) and 2 ps (optimistic) now apply to delay arcs only. A new case, a model whose setup lies 5 ps above the loaded value, passed the previous check and fails this one::

    check: FAIL lib pessimistic_setup.lib: setup of data_in[0] (rise) from clk is 0.25700 ns in the model and 0.25000 to 0.25200 ns in the block's timing, outside 0.24900 to 0.25300 ns

Another case shows the model's session stopping on the 0.1.3 cell Liberty given for ``bragg_eco``::

    handoff: FAIL cell Liberty .../sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, but this database is timed with 0.1.4

Results
-------

Largest difference outside the accepted range, in ps. Before is the previous check on the same views. After is this check, where every setup and hold lies within 0.9 ps of the loaded value and the largest difference is a delay.

=============  =========  ===========================  ===========================  ===============================
Database       Corner     Before                       After                        Worst setup above zero slew
=============  =========  ===========================  ===========================  ===============================
``bragg``      Slow       4.80 (setup)                 3.54 (delay)                 11.7
``bragg``      Typical    4.76 (setup)                 1.16 (delay)                 8.9
``bragg``      Fast       4.79 (setup)                 0.86 (delay)                 6.8
``bragg_eco``  Slow       8.52 (setup)                 4.08 (delay)                 17.2
``bragg_eco``  Typical    8.22 (setup)                 1.29 (delay)                 13.5
``bragg_eco``  Fast       7.00 (setup)                 0.81 (delay)                 9.2
=============  =========  ===========================  ===========================  ===============================

The check's line for the slow model of ``bragg_eco``::

    check: PASS lib bragg_slow_1p08V_125C.lib: ... 726 setup, hold and delay values at cell revision 0.1.4 within 1.0 ps of the block's timing (setup and hold between zero slew and the other inputs at 2.5074 ns), delays with 10.0 ps more on the pessimistic side and 2.0 ps more on the optimistic side, largest difference 4.08 ps (late of s_axis_tready (rise)), interpolation bound 0.55 ps

``make handoff-test`` passed all 24 cases. With 0.1.3 the frozen database's constraints take ``g_solver[1].u_solver.vec[16][2]`` as the reference register, which is sign-off's, and its clock insertion at the slow corner is 0.801 to 1.860 ns.

Not checked
-----------

- The delay allowances are not derived. The source of the early-to-late spread inside the writer was not found, and the optimistic difference of 1.4 ps on ``m_rec_data[11]`` comes from the delay's bend near zero load, which the check's three-point bound underestimates (0.51 ps where 1.43 ps was seen).
- Whether the writer takes the other inputs at the table's last index or at each port's own ``max_transition`` was not separated. Both lie within 0.02 ps of the value used here.
- The ECO database is that of release 1.1, closed with 0.1.3. Its views with 0.1.4 were built and checked, and the database itself fails timing with 0.1.4 (runs record "Liberty revision what-if").
- The links of the PDK's cell Liberty were made in a scratch folder, not in ``build/eco/kit/lib``, and the release views in ``build/handoff`` were not rebuilt.
- The pin access trials ran as part of both targets and reached all 184 pins, with no other change.

Ingest window path after the Metal5 straps
==========================================

The frozen database signed off at commit bb7b23c with +0.569 ns of setup slack, on the reset input to ``s_axis_tready``. With the Metal5 core straps (runs record "Metal5 straps in the gaps between rails") sign-off gives +0.392 ns, and the worst path runs inside the ingest's window, from ``u_ingest.u_window.window_q[2]`` to ``u_ingest.u_window.product0[29]``. Both databases come from the same synthesized netlist. Each was timed again in openroad at the slow corner with the parasitics of its own sign-off run, in a session of the kind that the Liberty what-if uses, which gives sign-off's slack of both databases exactly. The places of the cells and the routes of the nets were read from each routed DEF. No design change was made.

Cause
-----

Repair gave the two layouts different gates between these registers, so the path was compared through the cells that synthesis named and both layouts keep (``_3837_``, ``_3866_``, ``_5286_``, ``_4191_``, ``_4371_``, ``_4514_``, ``_4643_`` and ``_4886_``). This logic had +1.421 ns in the earlier database and has +0.392 ns now, 1.029 ns less. The earlier worst path between the two registers took another branch (through ``_3892_``) with +1.267 ns, and that branch has +1.126 ns now.

The loss lies in the data path, which takes 1.018 ns longer. The clock arrivals, the pessimism credit and the library setup time together change the slack by 0.011 ns. Wire delay adds 0.051 ns along the whole path against 0.047 ns before, so the added time is cell delay, from loads and slews that grew because the cells lie farther apart:

====================================  ==========  ==========  ==========
Figure                                bb7b23c     Now         Change
====================================  ==========  ==========  ==========
Slack (ns)                            +1.421      +0.392      -1.029
Launch clock at ``window_q[2]`` (ns)  1.882       1.939       +0.057
Data path (ns)                        7.636       8.654       +1.018
Cell delay in the data path (ns)      7.590       8.605       +1.015
Wire delay in the data path (ns)      0.047       0.051       +0.004
Capture clock (ns)                    11.450      11.500      +0.050
Stages after the flip-flop            43          42
Repair cells on the path              1           21
Sum of the loads (fF)                 522         566         +44
Path length between cell places (um)  530         799         +269
====================================  ==========  ==========  ==========

Counted between the cells that both layouts keep, one stretch takes most of the loss. The inverter ``_5286_`` feeds ``_4191_`` in the partial products of the multiplier. In the earlier database the two cells were 23 um apart and the stretch took 0.199 ns. Now ``_5286_`` sits at the north edge of the window and ``_4191_`` 185 um east and 94 um south of it, and repair put four cells between them, which take 1.226 ns:

==================  ========  ================  ========  ========
Cell                Type      Place (um)        Load fF   Delay ns
==================  ========  ================  ========  ========
``_5286_``          inv_1     (493.0, 865.6)    35.8      0.258
``rebuffer10769``   inv_1     (542.4, 861.8)    29.0      0.266
``fanout10433``     buf_1     (595.2, 865.6)    32.0      0.309
``rebuffer11526``   buf_1     (654.2, 839.2)    14.2      0.227
``fanout12068``     buf_1     (661.4, 839.2)    25.8      0.242
``_4191_``          a22oi_1   (677.8, 771.1)    4.5       0.167
==================  ========  ================  ========  ========

In the earlier database ``_5286_`` sat at (552.0, 774.9) and drove ``_4191_`` at (556.3, 756.0) directly. Further upstream ``_3837_`` and ``_3866_`` were 6 um apart and are now 122 um apart, which costs 0.21 ns over the two stages. The launch flip-flop is ``sg13g2_sdfrbpq_1`` now and was upsized to ``sg13g2_sdfrbpq_2`` in the earlier repair, which costs 0.081 ns. Two other stretches are 0.26 ns and 0.24 ns shorter now, where repair chose other gates.

The cells are farther apart because the window lost its place. The commit that laid the straps (fc00abe) also added partial placement blockages of 35% within 100 um of both mouths of the gap beside the cosine table and of the channel between HOLD0 and HOLD1. In the earlier database the window sat over the north mouth of the gap, where the input bus comes through. The routed database has no instance at all in any of the four blockages, filler cells included, where 35% was meant. The table counts the instances in each:

==========================================================  ==========  ==========
Partial blockage of 35%, place in um                        bb7b23c     Now
==========================================================  ==========  ==========
North of the gap, x 378.6 to 659.1, y 729.5 to 829.5        1,765       0
South of the gap, x 378.6 to 659.1, y 438.2 to 538.2        759         0
North of the channel, x 1343.6 to 1624.2, y 729.5 to 829.5  961         0
South of the channel, x 1343.6 to 1624.2, y 438.2 to 538.2  1,264       0
==========================================================  ==========  ==========

Of the 3,759 window cells of the earlier database, 1,544 lay in the north box, and so did 31 of the 43 cells of this path after the flip-flop. Now none do. The window's cells spread from x = 329 to 685 um and y = 461 to 881 um (5% to 95%) to x = 335 to 751 um and y = 423 to 926 um, and their median moved from (483, 790) to (556, 850).

The straps themselves do not explain the loss. The nets of the path that were measured run within 10% of their pins' half perimeter, except ``window_q[2]`` at 1.32 times, so no route detours around a strap. The measured nets use Metal5 for 394 um against 195 um before, but all wire delay on the path is 0.051 ns. The longest nets now:

====================================  ==========  ==================================================
Net                                   Length um   Layers (um)
====================================  ==========  ==================================================
``u_ingest.u_window.window_q[2]``     309         Metal2 19, Metal3 19, Metal4 179, Metal5 93
``u_ingest.u_window._1668_``          170         Metal2 2, Metal3 8, Metal4 10, Metal5 151
``u_ingest.u_window._0219_``          123         Metal2 2, Metal3 4, Metal4 66, Metal5 52
``net10425``                          101         Metal2 2, Metal3 9, Metal4 39, Metal5 50
``net10761``                          92          Metal2 4, Metal3 29, Metal4 12, Metal5 48
``net11757``                          89          Metal2 6, Metal3 19, Metal4 64
====================================  ==========  ==================================================

In the earlier database ``window_q[2]`` was 299 um long (Metal4 143, Metal5 88) and ``_1668_`` 70 um on Metal2 to Metal4.

Worst path of each run
----------------------

The earlier worst path, ``rst_n`` to ``s_axis_tready``, went from +0.569 to +0.533 ns. Its input buffer ``input1729`` is a ``sg13g2_buf_2`` with four loads (17.5 fF) where it was a ``sg13g2_buf_1`` with two (5.9 fF), and the path from the port takes 1.033 ns against 0.997 ns. On the ECO database the window path has +0.280 ns, the coupling rise of the kit update on the same layout.

Not checked
-----------

- Why the placer left the partial blockages empty was not traced. The specification and the runs record of the straps say that the cells are held to 35% there. Until that is resolved, the window could be kept off the mouth by other means, which was not tried.
- Only the setup paths at the slow corner were traced. Hold and the other corners were not compared.
- The full cell-by-cell reports of both paths stay in the work folder and are not committed.

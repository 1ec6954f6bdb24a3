Revision F drop-in
==================

Revision F is a drop-in for revision E: the chip takes it in revision E's place with the same die, pins, pin order, straps, feed points and clock pin. This record compares revision F's views with revision E's from release 5.0, by ``make handoff-f-compare``, which names both revisions in every message.

Pins and die
------------

``scripts/pins_kept.py`` reads both abstracts and the pin order::

    pins_kept: die 2370.72 x 1258.74 um, 184 of 184 signal pins in place
    pins_kept: PASS revision E (release 5.0) against revision F

``make handoff-f-compare-test`` shows the pin check refusing a pin 1 um off its place. The interface comparison adds that the pin order, the edges and the straps are kept and that ``clk`` drives 1.9344 um² of gate, as in revision E. The feed points are revision E's file, ``signoff/bragg_e.feeds.toml``, which revision F's sign-off configuration includes.

A layout with four more rows in band A, tried for global routing's overflow, moved every pin by up to 14.7 um, because the pin script spreads the pins along the bands (runs record "Revision F grid and overflow"). Revision F keeps revision E's band split.

Interface arcs
--------------

``make handoff-f-interface`` wrote ``signoff/bragg_f.interface.csv`` from the views of revision F's record build (commit 8b762f7), all 2,184 arcs with both figures, 1,852 of them moved beyond 0.1 ns (687, 643 and 522 at slow, typical and fast). All three models pass the hand-off's own checks. Largest move of each class at the slow corner, revision F less revision E:

=========================  =======  ========  ======================================================
Class                      Arcs     Beyond    Largest move
=========================  =======  ========  ======================================================
West inputs setup          196      183       -0.900 ns, ``s_axis_tdata[50]`` (0.243 to -0.657 ns)
West inputs hold           196      176       +0.595 ns, ``s_axis_tdata[20]`` (1.151 to 1.746 ns)
``s_axis_tready`` latest   4        2         +0.421 ns (3.442 to 3.863 ns)
``rst_n`` setup, hold      1, 1     1, 1      -0.213 ns, +0.286 ns
East outputs latest        130      130       +0.839 ns, ``m_rec_data[20]`` (3.095 to 3.934 ns)
Scan inputs setup, hold    16, 16   14, 14    +0.437 ns on ``scan_in[5]``, +0.357 ns on ``scan_in[1]``
Scan outputs latest        16       16        +2.279 ns, ``scan_out[1]`` (3.380 to 5.659 ns)
``clk`` insertion          1, 1     1, 1      +0.324 ns latest, +0.119 ns earliest
=========================  =======  ========  ======================================================

The first cause is the clock tree. Revision F's tree is built from inverters and buffers no larger than ``sg13g2_buf_2``, for its energy goal (runs record "Revision F closure"), and reaches the registers later: the slow model's insertion runs from 1.314 to 2.782 ns against revision E's 1.195 to 2.458 ns. A later clock at the port registers relaxes the west inputs' setup and asks more hold of them, and every east output leaves later, by 0.21 to 0.84 ns. The second cause is the layout: each port's register and its input or output buffer are placed again around the spare clusters and the thinned stacks, so the moves spread both ways around the clock's. The scan outputs, which the chip times only in shift mode at 40 ns, move most, because their last flip-flops are placed anew. The chip re-closes the listed arcs, as it did for revision E against revision D. The first layout of revision F (commit 5d939aa), with every buffer in its tree, moved 743 arcs beyond 0.1 ns and its insertion within 0.04 ns of revision E's; it missed the energy goal.

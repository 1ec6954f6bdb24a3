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

``make handoff-f-interface`` wrote ``signoff/bragg_f.interface.csv``, all 2,184 arcs with both figures, 743 of them moved beyond 0.1 ns. The typical and fast models failed the hand-off's own interpolation check on one arc (``signoff/pending``, ``bragg_f_handoff``), and the list was written from them as they are. Largest move of each class at the slow corner, revision F less revision E:

=========================  =======  ========  ======================================================
Class                      Arcs     Beyond    Largest move
=========================  =======  ========  ======================================================
West inputs setup          196      143       -1.168 ns, ``s_axis_tdata[50]`` (0.243 to -0.925 ns)
West inputs hold           196      113       -0.741 ns, ``s_axis_tdata[15]`` (1.720 to 0.979 ns)
``s_axis_tready`` latest   4        1         +0.105 ns
``rst_n`` setup, hold      1, 1     1, 1      -0.276 ns, +0.206 ns
East outputs latest        130      27        +0.449 ns, ``m_rec_data[6]`` (3.053 to 3.502 ns)
Scan inputs setup, hold    16, 16   6, 6      +0.596 ns, -0.466 ns on ``scan_in[5]``
Scan outputs latest        16       10        +1.444 ns, ``scan_out[1]`` (3.380 to 4.824 ns)
``clk`` insertion          1        0         -0.026 ns latest, +0.033 ns earliest
=========================  =======  ========  ======================================================

The cause is the layout, not the interface. Each port's register and its input or output buffer are placed again around the spare clusters and the thinned stacks, and the timing-driven placement and repair land the west inputs' first gates and the east outputs' last gates at other places, so the west inputs' setup and hold arcs move both ways and some east outputs leave later. The clock's insertion is within 0.04 ns of revision E's. The scan outputs, which the chip times only in shift mode at 40 ns, move most, because their last flip-flops are placed anew. The chip re-closes the listed arcs, as it did for revision E against revision D.

Revision E hand-off
===================

The hand-off views of revision E were checked against revision D's views of release 4.0 on the record build of commit b4fc721. ``make handoff-e`` had written the views there. Because a sign-off run was using that build, the comparison was run directly on its two views folders rather than through make, with the arguments of ``make handoff-e-compare``:

.. code-block:: text

   python3 scripts/interface_compare.py --clock-gate 1.9344 --through "make handoff-e-interface" \
       build/bragg_d/handoff build/bragg_e/handoff \
       --old-name "revision D (release 4.0)" --new-name "revision E" --list signoff/bragg_e.interface.csv

Views
-----

``views.txt`` lists every view with a passing check: GDS, netlist (184 ports, 120,033 instances), abstract, pin order, both constraint files, and the parasitics and timing model of each corner. The abstract is 2,370.72 x 1,258.74 um with 111 west and 73 east pins on Metal3 and 31 straps of each rail on TopMetal1 at 75.6 um pitch. The timing models lie within 4.09 ps (slow), 1.49 ps (typical) and 0.98 ps (fast) of the block's own timing.

The pin access trial reached every pin:

.. code-block:: text

   pin access: 184 of 184 signal pins reached, 0 router violations
   pin access: PASS bragg.lef

Comparison
----------

The comparison passed:

.. code-block:: text

   interface_compare: die 2370.72 x 1481.76 um in revision D (release 4.0), 2370.72 x 1258.74 um in revision E
   interface_compare: clk has 1.9344 um2 of gate area in revision E, at least 1.9344 um2 (1.9344 um2 in revision D (release 4.0))
   interface_compare: 73 of 73 east pins moved from revision D (release 4.0) to revision E, largest +0.000, -63.420 um on m_rec_valid
   interface_compare: 111 of 111 west pins moved from revision D (release 4.0) to revision E, largest +0.000, -221.340 um on scan_in[0]
   interface_compare: 2184 arcs in signoff/bragg_e.interface.csv
   interface_compare: PASS revision D (release 4.0) against revision E: pins, edges and pin order kept, straps in place, clk gate area at least 1.9344 um2, 939 arcs beyond 0.1 ns listed with both figures

The interface list holds all 2,184 arcs, 728 at each corner. The arcs beyond 0.1 ns and the largest move of each class:

==============  ===================  ==================================================
Corner          Arcs beyond 0.1 ns   Largest move (ns)
==============  ===================  ==================================================
Slow            409                  -2.486 (``rst_n`` setup, 1.479 to -1.007)
Typical         302                  -1.532 (``rst_n`` setup, 0.933 to -0.599)
Fast            228                  -1.018 (``rst_n`` setup, 0.664 to -0.354)
==============  ===================  ==================================================

.. code-block:: text

   west inputs setup    196 arcs, 122 beyond 0.1 ns, -0.736 to +1.210 ns, largest +1.210 ns on s_axis_tdata[51] (rise) from clk
   rst_n hold             1 arc,    1 beyond 0.1 ns, +2.264 to +2.264 ns, largest +2.264 ns on rst_n (rise) from clk
   east outputs latest  130 arcs,  67 beyond 0.1 ns, -0.480 to +0.137 ns, largest -0.480 ns on m_rec_data[44] (fall) from clk
   scan outputs latest   16 arcs,   9 beyond 0.1 ns, -0.862 to +0.093 ns, largest -0.862 ns on scan_out[1] (rise) from clk

The integration notes (section Revision E) give the moves of every class and their causes. The port register clock was read from the record build's ``make e-port-clock`` tables: on the routed layouts the 608 port registers' clock arrives 0.059 ns earlier on average than in revision D at the slow corner, and the 65 record registers' 0.015 ns later. The east outputs' move therefore comes mainly from placement. The scan chains were counted in the routed netlist from ``scan_in[i]`` to ``scan_out[i]``: 653 flip-flops in chains 0 to 6 and 654 in chain 7, 5,225 in all, as in revision D.

Not checked
-----------

- The figures above come from a direct run of the comparison script on the record build's views. The record run itself (``make signoff-e SIGNOFF_FLAGS=--record``) then wrote the views again with ``make handoff-e`` and ran ``make handoff-e-compare``, which passed with the same 939 arcs, and ``make handoff-e-compare-test``, whose eight cases passed.
- The causes of the scan outputs' moves were not traced path by path.
- Pin access under the chip's own wiring was not tried, as for the earlier revisions.

Revision F spare plan
=====================

Revision F carries clusters of spare cells so that a later change can be made in metal and vias alone. This record gives the plan as built, the check that holds it, and the first timing run of sign-off on revision F's first routed database, which decided whether the tied spares could stand before anything was built on them. The plan is in the specification, section Revision F.

Clusters as placed
------------------

``flow/revision_f/spares.tcl`` runs after the power grid and ahead of global placement. On revision F's floorplan, with band A 245.66 um and band B 271.26 um between the macro rows as in revision E, it printed::

    spares: cluster of 19 cells, 35.52 x 7.56 um, 266.72 um2
    spares: band A 245.66 um tall, 38 clusters in 16 columns 146.67 um wide
    spares: band B 271.26 um tall, 42 clusters in 16 columns 146.67 um wide
    spares: column step at most 153.07 um for a reach of 106.00 um, greatest move 40.14 um
    spares: 80 clusters, 1520 cells, 21337 um2 (2.95% of the standard-cell area)

The 2.95% is against the synthesized cells on the floorplan. Against the routed layout's other cells (807,352 um²) the spares are 2.64%, within the 3%.

``make f-spares`` on the placed layout and ``make f-spares-routed`` on the routed one passed every item: 80 clusters of the full mix, every input tied to a tie of its own cluster at seven loads a tie, every output open, each clock gate's ``CLK`` reached from ``clk`` through the tree, each flip-flop's ``CLK`` from its own gate, no spare on a scan net, and no point of either band more than 106 um from a cluster (93.3 and 95.1 um in a straight line, 131.1 and 134.1 um along the route). ``make f-spares-test`` took a cluster's XOR out of a copy of the placed DEF (``FAIL mix: spare_07_1: 0 xor of 1``) and a whole cluster out of another (``FAIL count: 79 clusters (target 80)`` and ``FAIL spacing: band B ... 152.3 um``), and the check failed on both.

The tree is built without the spare clock gates, and the post-tree hook joins each to the nearest net of ``clk``'s tree with room for a sink (runs record "Revision F closure")::

    spares: 656 nets of clk's tree with fewer than 8 sinks
    spares: 80 clock gates joined to the tree of clk, the farthest 146.4 um from a pin of its net
    spares: 240 clock gates and flip-flops and 160 of their nets kept after the clock tree

First timing run on the routed database
---------------------------------------

``signoff run signoff/bragg_f.toml --only timing --out`` a folder of its own, on revision F's first routed database (the spare clock gates then sinks of the tree builder, before the closure stage), gave::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hold0.u_macro/A_DOUT[14] 66.28 fF (at most 64)
    PASS  corners      15 of 15 items passed
    FAIL  slack        37 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.82835 ns (at least 0), g_solver[0].u_solver.step[2]$_DFFE_PP0P_/Q to g_solver[0].u_solver.u_mac.b2_in[6]$_DFF_PP0_/D
            fail hold/func/fast_1p32V_m40C: -0.013429 ns (at least 0), scan_in[4] to g_solver[1].u_solver.u_mac.product2[7]$_DFF_PP0_/SCD
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          20 of 20 items passed

The constrained check accepts the tied spares: no spare pin is an unconstrained endpoint or an unclocked register, and the gated clocks of the spare flip-flops pass the clock checks. The electrical check's only miss is an SRAM output, not a spare, and the slack misses are functional paths that the closure stage had not yet repaired. The plan was kept as it is.

The closure stage then could not legalize its resized cells beside the fixed clusters (``eco: FAIL resized cells still do not fit in place after four rounds``, 249 cells in the last round). It closed once the tree was built without the spare gates (runs record "Revision F closure").

Not checked here
----------------

The spares' own function is not simulated: their outputs are open and sign-off's equivalence and RTL checks compare the functional registers only. The metal-only change that uses them is the test of the plan (runs record "Metal revision 2").

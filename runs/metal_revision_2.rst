Metal revision 2 mapping and route
==================================

Metal revision 2 (specification, Metal revision 2) is made on revision F's routed database by ``eco/metal/metal_eco.tcl``, which maps the change onto the spares, and routed by the held-layer route (``scripts/metal_splice.py`` and ``eco/metal/metal_route.tcl``), with revision F's spare plan fixed and signed off before it (commit order). This record gives how the script maps the change onto the spares, the spares and nets that it used, how the changed nets are routed with Via4 and above held, the slack of the new paths and the masks that changed. Figures are from the build of the record runs of commit 8b762f7 (revision F as in commit 8b4cf8b, the ECO's scripts as in commit 1d9cd8b), made with ``make metal-final``, ``make metal-timing`` and ``make metal-masks``. The first version of the change, on revision F's first layout (commit 5d939aa) with the router's own incremental route, is kept at the end of this record.

Mapping
-------

The script finds the count register (``u_ingest.u_registers.errors``), the readback's address and valid (``u_ingest.readback_address``, ``u_ingest.readback_valid``) and the record register (``u_output.m_rec_data``) by name and refuses a cloned bit. It traces the count's own data cone back from the count flip-flops' ``D`` pins (165 cells) and moves the 44 loads of the count bits that lie in it, the increment and the saturation, to the new ``errors_kept`` nets. The loads outside it (the readback's copy towards the output unit and the scan chain) stay on the flip-flops.

- The clear, the readback's valid with address 0x10, is an AND of nine literals built from two-input spares near the count register. Each literal is a copy of an address bit or of the valid through the tree of buffers and inverters that the flow built: the copy nearest the gate, each ns of its arrival on the slow corner's placement estimates counting 500 um farther (``METAL_ECO_ARRIVAL_WEIGHT``), so that a copy at the end of a chain of buffers is not taken only for being near. Two true literals take a NAND or an AND, two inverted ones a NOR or an OR, whichever free spare is nearer, and a spare inverter joins two polarities. Each gate is the free spare nearest the mean place of its inputs and of the point that the tree's output goes to.
- Each count bit's feedback takes the clear off through the form of the nearest free spare: an AND with the low-true clear, the multiplexer whose other input stays tied low, or a NAND or AOI followed by its cluster's inverter.
- The clear's loads are driven in groups of at most four through spare buffers near them.
- ID bits 8 and 9 of the record come from a readback alone (bin records and trailers are zero there), so the record register's inputs of those bits take an AND with the low-true read of address 0x00 and an OR with its read, decoded in the same way near the output unit. These two gates are taken first, each the spare nearest the midpoint of the bit's data driver and its flip-flop, because their data arrive late. This is exact in every state, so the equivalence check holds register by register.

No cell is added, removed, resized or moved, and the script fails otherwise.

Spares and nets
---------------

============================  =========  ===============  ===============
Purpose                       Spares     Distance, mean   Distance, most
============================  =========  ===============  ===============
ERRORS read decode            13         75.3 um          126.1 um
Clear buffers                 5          75.7 um          113.2 um
ERRORS feedback               22         182.5 um         255.2 um
ID read decode                11         103.0 um         203.6 um
ID bits 8 and 9               2          60.4 um          66.4 um
============================  =========  ===============  ===============

53 spares: 14 inverters, 10 AND, 9 NAND, 6 multiplexers, 5 buffers, 4 AOI, 3 OR and 2 NOR. A distance is from the spare to the mean place of the logic that it joins (a feedback gate's to its count bit). ``build/bragg_f_eco/final/spares.csv`` and ``nets.csv`` list each spare and each changed or released net. 119 nets changed: 53 new nets with 7,858 um of wire (the longest 582 um), and 66 existing nets with 18,631 um. 63 more nets were released for the route (below), with 11,699 um.

Held-layer route
----------------

The router's incremental route on the whole database (the first version, below) left Via4 and Metal5 changed, so the changed nets are now routed in a scratch session of their own, with every other wire fixed:

1. ``metal_eco.tcl`` (``METAL_ECO_ROUTE = held``) makes the connections and writes the patched DEF with every wire as it was.
2. ``metal_splice.py prune`` cuts each changed net's wire back to the pins that it keeps: paths on a pin that left the net go, then every branch that no longer reaches a kept pin. 1,719 paths stay, 243 go, none of them on a held layer, and every net stays in one piece; so the seven count bits keep their Metal5 copies towards the readback.
3. ``metal_route.tcl`` reads that DEF and makes every other net a special net, its wire fixed shape for shape (57,026 nets, 962,769 shapes). Nets with wire on Metal1, Via1 or Metal2 within 0.5 um of a used spare's pin are released to the router, since the spares' outputs were open and their inputs tied, so other wire may lie where the router must reach the pin (63 nets). Around each changed and released net, its pins' bounding box 50 um wider, Via4 is blocked but for a window at every cut already there, 0.32 um wider than the cut, so that no new wire can reach Metal5. The changed nets are guided on Metal2 to Metal4 and routed in detail with Metal5 as the top layer, which their kept wire uses; the route ends with no violation after three passes.
4. ``metal_splice.py splice`` takes the changed and released nets' wire from that session into the patched DEF, compares each one's wire on a held layer with revision F's path for path, and reports ``held wire of every changed and released net as before the change``. ``metal_held_final.tcl`` writes the database and netlist from it and finds no antenna violation.

The way there, each step a run through ``make metal-masks`` or the splice's comparison:

- Pins on the Metal4 landings of the held Via4s, with each changed net's lower wire removed: the held layers were kept, but the router joined every landing again below Metal5, in parallel with the Metal5 wire, and the readback address's net grew to 0.43 pF; the new paths read -1.42 ns.
- Pruning, every other net fixed, Metal5 as the top layer and nothing blocked: the router took Metal5 for new nets (105 new held paths on 22 nets). With the changed nets routed first (``-first_nets``), 171 new held paths on 30 nets.
- Via4 blocked across the die but for windows at the changed nets' cuts: the fixed nets' own Via4 cuts then stood in the blockage, and the route did not close (36,145 violations).
- Windows at every cut, 0.32 um wider: one count bit's Metal4 jog between two Via4s moved 5 nm onto its track. Windows of the cuts' own size left 232 held paths lost, and blockages without spacing left 269,603 violations.
- The same with the ID bits' gates taken first and the blockage 50 um around each net rather than 10 um: Via4, Metal5, TopVia1 and TopMetal1 unchanged.

Slack of the new paths
----------------------

``make metal-timing`` extracts the ECO's routed layout and times the worst path through every new net, setup at slow and hold at fast::

    metal_timing: 53 new nets
    metal_timing: worst setup through the new nets 0.210 ns at slow, worst hold 0.441 ns at fast

On revision F's new layout, whose tree reaches the readback registers about 0.5 ns later than the count and record registers at slow, the first mapping read -0.914 ns on the clear's path (readback address to ``errors[15]``) and, with the decode leaning toward its loads, -0.511 ns on the ID path (``readback_address[7]`` to ``m_rec_data[8]``), where the AND of bit 8 had gone to a cluster whose nearer AND the decode had taken. Sign-off read the same -0.512 ns. Taking the bits' gates first gave +0.210 ns.

Masks
-----

``make metal-masks`` compares revision F's GDS with the ECO's layer by layer. Every base layer, Metal1, Via4, Metal5, TopVia1 and TopMetal1 are unchanged; Metal2 to Metal4 and Via1 to Via3 change:

==============  ====================  ====================
Layer           XOR area              Polygons
==============  ====================  ====================
Metal2          323.5 um²             325
Via1            2.8 um²               91
Via2            12.8 um²              360
Metal3          1,448.2 um²           232
Via3            6.3 um²               175
Metal4          749.7 um²             87
==============  ====================  ====================

Sign-off
--------

``make signoff-f-eco SIGNOFF_FLAGS=--record`` on the layout of commit 8b762f7 ran the ECO's own checks and then ``signoff run signoff/bragg_f_eco.toml --record``, which ended in SIGNOFF PASS with 31 checks passed. Excerpt of its summary::

    PASS  frozen       10 of 10 items passed, 210 s
    PASS  slack        42 of 42 items passed, 140 s
    PASS  gatesim      20 of 20 items passed, 678 s
    PASS  equiv        6 of 6 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       3 of 3 items passed, 49 s
    figures: ... power_mw=15.569 period_ns=8.8778 setup_slack_ns=0.063315 hold_slack_ns=0.063411 ...
    SIGNOFF PASS bragg_f_eco: 31 passed; not applicable: rebuilt, levels, record

The frozen table's ten items (base layers, clock tree, ports, pins, pin order, outline, and the layers Via4, Metal5, TopVia1 and TopMetal1) each report 0 changes, with no cell added, removed, resized or moved and 122 nets rerouted by sign-off's count. Setup is +0.063 ns at slow and hold +0.063 ns, power 15.569 mW and 176,611 nJ on the workload, within the goal of 177,700 nJ. The patched testbench passed on the RTL and both netlists (``gatesim``, 20 of 20), the final netlist is equal to the patched RTL's own synthesized one (``equiv``), and the three planted faults were caught. Before the sign-off run the ECO's own checks passed: ``metal-masks`` (held layers unchanged), ``gds-layers-test``, ``metal-scan`` (eight chains equal to revision F's), ``metal-trace-compare`` and its test, the spoiled reset cases, and the views (``make handoff-metal``), whose typical and fast models now pass the hand-off's interpolation check.

First version
-------------

The first version of the change was made on revision F's first layout (commit 5d939aa) by the script of commit a92a4b2 with the router's incremental route on the whole database: 54 spares, 125 changed nets, new paths +0.337 ns. Holding Metal5 was tried three ways, the first two on an earlier layout of revision F with four more rows in band A:

1. The detailed router's top layer at Metal4. It rerouted every net with wire on Metal5 (``6440 nets have wire above the top routing layer and are routed anew``) and ended its sixth pass with 139,032 violations. It was stopped.
2. The changed nets' global routes on Metal2 to Metal4, with the router's top layer at Metal5: Metal5 XOR 2,483 um² in 211 polygons, Via4 15.3 um².
3. In addition, nets that only gain a load keep their wire, and inputs are taken away from nets with wire on a held layer: Metal5 1,233 um² and Via4 6.1 um² on that layout, and 1,497 um² and 8.8 um² on revision F as released.

What is left comes from seven count bits, whose nets lose their feedback loads, so must be routed again, and whose readback copies ran east on Metal5, and from new branches on which the detailed router took Metal5 although their global routes lie below it. Via4 and Metal5 were listed in signoff/pending then, and the masks that changed were Metal2 to Metal5 and Via1 to Via4.

``signoff run signoff/bragg_f_eco.toml --record`` on the ECO of revision F's record layout, with the script of commit a92a4b2, passed 29 checks, the frozen table's base layers, clock tree, ports, pins, pin order and outline among them, with no cell added, removed, resized or moved, the patched testbench on the RTL and both netlists (``gatesim``, 20 of 20), the final netlist equal to the patched RTL's own synthesized one (``equiv``), and the three planted faults caught. Setup is +0.087 ns at slow and hold +0.057 ns, power 15.790 mW. Two items failed, and the run ended in SIGNOFF FAIL:

- ``frozen``: layers Via4 and Metal5, 56 changes each, as above; listed in ``signoff/pending``.
- ``goals``: ``workload_energy_nj`` 179,113 nJ against at most 177,700, which is revision F's miss (179,096 nJ) and was not yet listed for this level. It was then listed in ``signoff/pending``; that run was not made again, and the rows left the list with revision F's new layout and the held-layer route.

Floorplan check on the routed layouts
=====================================

Inside ``make signoff`` the floorplan check ran on the placed DEF, so its layers item reported "signal wiring on no layer yet" after routing. Run on the routed DEF of the frozen database as it was, the check read the layer name that opens every wiring segment and failed::

    FAIL utilization: placed cells 1801583 um2 fill 0.867 of the free rows (at most PLACE_DENSITY 0.55)
    FAIL layers: signal wiring on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']

Every Metal1 entry of the NETS section is a via from a cell pin (``NEW Metal1 ( x y ) Via1_YY``, 173,447 of them), and no segment draws a wire or patch on Metal1. The utilization item counted the fill cells.

The check now follows each segment through its vias, with the vias of the technology LEF and of the DEF, and reports wires and patches apart from the metals that vias join. Fill cells are left out of the placed area. ``make signoff`` runs it on the routed DEF with ``--routed``, which also fails a layout without signal wiring, and CI still checks the placed design.

=========================================  ===============================  ==================================
Item (frozen database, routed DEF)         Before                           After
=========================================  ===============================  ==================================
Signal wires and patches                   'Metal1' to 'Metal5' (FAIL)      Metal2 to Metal5 (PASS)
Signal vias                                not read                         Metal1 to Metal5 (PASS)
Cells in the free rows                     0.867 with fill (FAIL)           0.350 without fill (PASS)
Targets missed                             2                                0
=========================================  ===============================  ==================================

The ECO database's routed DEF gave the same: 825,153 segments, wires and patches on Metal2 to Metal5, 0.351 of the free rows, every target met. Both runs used the databases in ``build/`` as they were, and neither layout was rebuilt. The routed check has not yet run inside a whole ``make signoff``.

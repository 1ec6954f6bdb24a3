Global route beside the west pins
=================================

The first global route after the clock tree used the placement's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) on the netlist of 41,981 synthesized cells. It ended 13 tracks over the adjusted capacity on 13 gcell edges, all of them with free tracks. Most were upright edges in the first two gcell columns beside the west pins, where the input bus and the scan inputs leave the pin column::

    violation type: Vertical congestion
    srcs: net:net10899 ... net:s_axis_tdata[22] net:s_axis_tdata[27] ... net:s_axis_tvalid net:u_cos.wdata_q\[7\]
    comment: capacity:15 usage:17 congestion:2
    bbox = (0.0000, 712.8000) - (7.2000, 720.0000) on Layer -

The rest lay at the corner of the cosine table and at the south mouth of the channel between HOLD0 and HOLD1. The adjustments for global route are now set in the global route step alone, so that the placement keeps its own.

================================================  ==================  =====================  ============
Adjustments at global route                       First route         After repair           Setup WNS
================================================  ==================  =====================  ============
Metal2 0.65, Metal3 0.5 (placement's)             13 edges over       12 tracks on 11 edges  +0.63 ns
Metal2 0.55, Metal3 0.5                           3 edges over        2 tracks on 2 edges    +0.62 ns
Metal2 0.5, Metal3 0.45 (kept)                    none                6 tracks on 6 edges    +0.62 ns
As kept, Metal2 at 0.15 within 40 um of the west  2 edges over        17 edges               not judged
Metal2 0.4, Metal3 0.45                           7 edges over        4 tracks on 4 edges    +0.62 ns
================================================  ==================  =====================  ============

Every overflow left is one or two tracks above the adjusted capacity, and every such edge still has free tracks. The remainder comes back after each repair step, because the repair's buffers are routed incrementally around the old routes. Freeing Metal2 only along the west edge drew more nets into the first column and was dropped. The detailed router ended with no violations in every run.

On the netlist of 42,436 cells the kept setting gave 10 edges over by one or two tracks after repair, at the west pins and at the north mouth of the HOLD0 to HOLD1 channel, and the detailed route again ended with no violations.

The two openings in the middle row (the gap beside the cosine table and the channel between HOLD0 and HOLD1, each about 180 um wide) hold no cell after routing. The clock tree and the repairs needed no repeater there, because sign-off found no slew, capacitance or fanout violation and positive slack. The placement blockages were therefore left in place through the later steps.

Antennas were repaired with 17 diodes after global route, and with 208 jumpers and 34 diodes during detailed routing, after which the router's antenna check found no violation.

Metal5 straps over the core
===========================

The core grid has Metal1 rails and TopMetal1 straps (3.6 um wide, 75.6 um pitch), joined by via stacks, and Metal5 stripes only over the SRAMs. Core Metal5 straps were tried once more on the floorplan of the current netlist, each run stopping at the grid. Every variant stopped the grid generator with the same error::

    [WARNING PDN-0178] Remaining channel (12.0000, 79.1600) - (671.5200, 98.5000) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channels are rails that got no via at all. The generator builds no Metal1 to TopMetal1 stack next to a Metal5 strap of the other net, and the rails in the straps' rows were left without a connection. Placing the straps on the rail grid was the fix aimed at that cause, so that each strap lies over a rail of its own net, or in the gap between two rails.

==============================================  ===================
Metal5 straps (width, pitch)                    Rails left open
==============================================  ===================
2.0 um at 75.6 um, not aligned to the rows      67 channels
2.0 um over a rail of their own net             36 channels
As above, with a Metal1 to Metal5 connection    36 channels
As above, without the Metal5 to TopMetal1 vias  36 channels
2.0 um in the gaps between rails                36 channels
==============================================  ===================

In the last variant the rail next to the other net's strap still had no stack, 0.67 um away, while the rail next to a strap of its own net had one. The underlying cause is that Metal5 runs in the same direction as the rails, so a Metal5 strap can never take current from them. It can only tie the TopMetal1 straps together, and it blocks stacks wherever it lies. The grid therefore stays as the placement flow left it.

The IR-drop check decides whether the grid is enough. The flow's own estimate after routing, with vectorless power (40.5 mW) and every TopMetal1 strap fed along its length, was 0.98% on VDD and 0.97% on VSS. The sign-off figure, with the workload's activity and feeds at a 100 um pitch, is in the first sign-off record.

The conclusion above does not hold. The rails left open were those under the straps, whose stacks the generator drops because a strap overlaps them, and straps in the middle of the gaps between rails keep every stack (runs record "Metal5 straps in the gaps between rails").

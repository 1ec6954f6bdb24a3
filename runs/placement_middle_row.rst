Middle macro row at global placement
====================================

The middle row was first placed with the north row's channel (103.68 um) between HOLD0 and HOLD1, which left a gap of 257.28 um beside the cosine table. The run took a full trial netlist of synthesis with two solvers (42,329 cells, 595,914 um2 of cells), through timing-driven global placement, detailed placement and a global route of Metal2 to Metal5, at two placement seeds. Clocks were ideal and no timing repair had run.

Global route overflowed at both mouths of the HOLD0 to HOLD1 channel. The congestion report named the solvers' multiplier and covariance nets there, because half of each solver was placed in band A beside the holding buffers' pins and the rest in band B. These are the report's first lines in the old layout::

    violation type: Horizontal congestion
    bbox = (1461.6000, 532.8000) - (1468.8000, 540.0000)
    comment: capacity:19 usage:24 congestion:5

The spare width of the middle row is now split equally between the gap and the channel, 180.48 um and 180.64 um. The gap still lies next to the clock pin's band.

=================================  ==============  ==============  ==============  ==============
Figure                             Old, seed 1     New, seed 1     Old, seed 2     New, seed 2
=================================  ==============  ==============  ==============  ==============
Gap and channel (um)               257.28, 103.68  180.48, 180.64  257.28, 103.68  180.48, 180.64
Tracks over adjusted capacity      3,957           380             1,769           5
Gcell edges over                   1,074           335             595             4
Tightest area                      123%            98%             101%            97%
Setup WNS after placement (ns)     +0.32           +0.84           +0.99           +0.56
Hold WNS, ideal clocks (ns)        -0.68           -0.70           n/a             n/a
=================================  ==============  ==============  ==============  ==============

The congestion gain holds at both seeds. The setup slack moves by as much between seeds as between layouts, so it decided nothing. A split of the band heights by the planned units' cell area (band A 355 um in place of 404 um) was tried as well and was kept out: at the two seeds it gave 35 and 85 tracks of overflow and +0.54 and +0.10 ns.

Detailed routing of the new layout, without a clock tree, ended with no violations, so the grid and the pins route. The run did not use the final netlist, and nothing after placement was judged.

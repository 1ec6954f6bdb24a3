Revision B placement
====================

Revision B keeps the die, pins, straps and macro places of release 1.2, so its placement had to put the larger solvers into band B without moving the middle row. Every trial below was judged at global placement or at the placed timing report (slow corner, scaled RC, cell Liberty 0.1.4, ideal clocks), with the band report of ``make b-check``, and the later ones also at global route and sign-off. Each took under a minute on 8 threads.

Mouth blockages
---------------

The cause that emptied the mouths was found first. The mouth boxes of release 1.2's rebuilt flow were counted at each placement stage::

    mouths: 3_3_place_gp,      x 378.6 to 659.1, y 729.5 to 829.5 um, planned at most 35%: 592 cells, 18.5% of the area
    mouths: 3_4_place_resized, x 378.6 to 659.1, y 729.5 to 829.5 um, planned at most 35%: 700 cells, 22.3% of the area
    mouths: 3_5_place_dp,      x 378.6 to 659.1, y 729.5 to 829.5 um, planned at most 35%: 0 cells, 0.0% of the area

The other three boxes went the same way (289, 408 and 279 cells after global placement, none after detailed placement). Global placement keeps to a partial blockage's density, and the detailed placer takes it as a full blockage and moves every cell out. Revision B releases the four blockages at the end of global placement (``flow/revision_b/global_place.tcl``), so legalization keeps the cells where global placement put them.

Trials
------

=====================================================  ==============  ===================  ===================  ==============
Trial                                                  Overflow (GP)   Solver cells north   Placed WNS clk (ns)  Outcome
=====================================================  ==============  ===================  ===================  ==============
Released settings, no region                           0.099           12,558 (solver 1)    +0.62                spill
Regions for bands A and B and all cells grouped        stopped         -                    -                    GPL-0301, 0303
Band B region, density 0.55                            0.148           0                    -2.34                not converged
Band B region, density 0.65                            0.098           0                    -1.69                cut chains
Cells joined to band B only if all neighbours are      0.097           0                    -0.14                sign-off -1.11
Second, incremental global placement in the region     0.098           0                    +0.46                sign-off -0.33
Ingest region beside the input pins, output east       0.096           0                    +0.18                kept
FFT region under the spectrum buffers                  0.096           0                    -2.53 (SCE)          reverted
Final, second placement before the mouth release       0.096           0                    +0.45                kept
=====================================================  ==============  ===================  ===================  ==============

Notes on each step:

- With regions for both bands and every cell grouped, the top level had no room for the port buffers that global placement adds (``GPL-0301``, then ``GPL-0303``). Strips of 20 um along the west and east core edges are left outside every region for them.
- At the released density of 0.55 the band B region held 51.1% of its area and did not converge. The region's units alone use 0.42 of band B, and timing-driven placement adds 12% to them, so the density was raised to 0.65 for revision B alone.
- A first rule put every cell outside the named units into the band of most of its neighbours. It split chains of top-level logic between the bands, such as an adder from the search to the output sequencer, which then missed by up to 2.3 ns. A cell now joins band B only if every cell that it connects to lies there, in passes until none joins.
- The first global placement starts every cell in the middle of its region. Band A's units were left spread: the spectrum buffers' address registers lay up to 1.7 mm from their drivers, and sign-off missed by 1.11 ns on ``u_fft.slot[10]`` to ``u_spec2.addr_q[7]``, with 230 to 436 fF on unbuffered nets. A second, incremental global placement in the same regions cut this to -0.33 ns at sign-off.
- Left free, the ingest went east of the FFT, up to 1.5 mm from the input pins, and the output sequencer west, 1.3 mm from the east pins. Regions now hold the ingest (and the cosine table's wrapper) in band A's south-west corner up to x = 800 um and y = 1,000 um, and the output sequencer at the east end of band B from x = 2,080 um.
- A region for the FFT under the spectrum buffers pushed the remaining top-level logic east and lengthened the scan enable tree. Placed slack fell to -2.53 ns, global route was 4,708 tracks over the adjusted capacity, and sign-off's extraction read -1.67 ns before closure, so it was taken out.
- The second placement first ran after the mouth blockages were released, and the mouths then filled to 40% to 57% of their area. It now runs before their release.

Final placement
---------------

Commit 80cf130, ``make b-place`` and ``make b-check``::

    mouths: detailed placement, x 378.6 to 659.1, y 729.5 to 829.5 um, planned at most 35%: 302 cells, 22.9% of the area
    mouths: detailed placement, x 378.6 to 659.1, y 438.2 to 538.2 um, planned at most 35%: 323 cells, 22.7% of the area
    mouths: detailed placement, x 1343.6 to 1624.2, y 729.5 to 829.5 um, planned at most 35%: 388 cells, 23.6% of the area
    mouths: detailed placement, x 1343.6 to 1624.2, y 438.2 to 538.2 um, planned at most 35%: 440 cells, 26.2% of the area
      band A: cells 320686 um2 on 1013014 um2 of free rows, utilization 0.317
      band B: cells 465981 um2 on 897502 um2 of free rows, utilization 0.519
    PASS bands: g_solver[0].u_solver.: 0 cells north of the middle of the middle row (y 633.87 um)
    PASS bands: g_solver[1].u_solver.: 0 cells north of the middle of the middle row (y 633.87 um)
    PASS bands: u_output.: 0 cells north of the middle of the middle row (y 633.87 um)

Placed timing at the slow corner with the scaled RC: the worst clock path has +0.45 ns and every ``value_two`` register more than +0.79 ns, above 5% of the period (0.488 ns), so the squarer keeps its single cycle. Global route ends 698 gcell edges over the adjusted capacity by 756 tracks, every one with free tracks left, mostly vertical in the channel between HOLD0 and HOLD1 and horizontal in band B above PAT0. Detailed routing ends with 0 violations.

Not checked
-----------

- The FFT stays east of the spectrum buffers' pins (x = 1,283 to 1,938 um for 90% of its cells), which the closure repair has to buffer around. No region for it was found that did not cost more elsewhere.
- The global route overflow against the adjusted capacity was not driven down further. Detailed routing needed no extra passes for it.
- The band check finds cells by instance name, so a repair buffer on a solver's net north of the middle row would pass it.

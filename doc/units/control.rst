Control
~~~~~~~

``bragg_control`` runs on the free clock. It sequences the range cell, counts the fixed schedule from each interval's last beat, feeds the solvers from the holding and pattern buffers, tells the output unit when to send records and the trailer, and enables the clock gates.

Bins and slots
^^^^^^^^^^^^^^

The bins of a range cell form one list: window 0 from lo0 to hi0, then window 1 from lo1 to hi1, as offsets j in their windows. Entry e of the list is holding address 256 w + j and Doppler bin k = (WINDOWw_START + j) mod 1,024. In slot s, solver i takes entry s N + i if it exists. The number of slots is ceil(E / N) for E entries, and no slot runs when E is 0. At slot cycle i + 0 control reads the three holding words of solver i's entry, which arrive at cycle i + 3 with ``hold_load``. From slot cycle 2,048 it reads PAT0 and PAT1 at address b every fourth cycle, b = 0 to 359, with ``pat_valid`` three cycles later.

Bin records of slot s are transferred at edges 35,000 + 4,096 s + 4,001 + j after the last beat of interval 3, for the j-th bin of the slot (solver j). The trailer is transferred at edge L = 35,712 + 4,096 × ceil(256 / N).

Clock enables
^^^^^^^^^^^^^

Control drives the enables of the FFT, search and solver clock gates and of the memories' pin-register gates. A unit's gate is enabled from the cycle in which control requests its start until the unit's busy register falls. The SPEC and COS gates are enabled while the ingest or the FFT is enabled, the HOLD gates while the FFT, the search or the solve phase is active, and the PAT gates while the ingest is enabled or the solve phase is active.

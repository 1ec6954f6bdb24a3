Pin access of the abstract
==========================

The abstract obstructs Metal1 to TopMetal1 over the whole die, and the obstruction covers the signal pins as well, because the writer blocks every layer that the layout uses. Whether a chip router still reaches the pins through it had not been tried. ``make handoff-pin-access`` now tries it, and ``make handoff`` and ``make handoff-eco`` run it after writing the abstract.

The trial reads the platform's technology LEF and the abstract, places the block FIXED in the middle of a die 302.4 um larger on every side (2,975.52 x 2,086.56 um), and gives each of the 184 signal pins a net to a top pin of the same layer and size on the nearest die edge, at the same height. The supply pins get no net. The tracks are those of the layout, and the router may use Metal2 to TopMetal2, every layer that a chip has above Metal1. It runs ``global_route`` and ``detailed_route`` on 4 threads. A pin counts as reached when the shapes of its route connect the block pin to the top pin, touching on one layer, and the router's report names no violation on that net. The trial fails if any pin is not reached or any violation is left, and it also fails if the router's report cannot be read or does not hold as many violations as the router counts.

Both abstracts were rebuilt by the rule's prerequisite from the routed DEF of each database into a work folder, and each was byte for byte the abstract in ``build/handoff`` and ``build/handoff/eco``. The two are the same file, as the integration notes say. The scripts were those of commit cb06b7b with the trial added. Each trial took about a second in the router and two in openroad, which was run once more as a second chip router (``HANDOFF_EXE=openroad``). The frozen run ended::

    pin access: die 2975.52 x 2086.56 um, block at (302.4, 302.4) um
    pin access: 184 signal pins (111 west, 73 east), each with a net to a top pin
    pin access: routing on Metal2-TopMetal2
    pin access: 184 of 184 signal pins reached, 0 router violations
    pin access: PASS bragg.lef

=============================  =========  ========  ==============  ==========  ==========================================
Abstract                       Router     Margin    Pins reached    Violations  Routes
=============================  =========  ========  ==============  ==========  ==========================================
Frozen                         router     302.4 um  184 of 184      0           55,641 um, 51,000 on Metal5, 770 vias
ECO                            router     302.4 um  184 of 184      0           as the frozen one
Frozen                         openroad   302.4 um  184 of 184      0           55,465 um, all on Metal3, no via
ECO                            openroad   302.4 um  184 of 184      0           as the frozen one
Frozen, off the track grid     router     300 um    184 of 184      0
Frozen, off the track grid     openroad   300 um    184 of 184      0
``buried_pin.lef`` (bad case)  router     20.16 um  3 of 4          7           shorts of ``data_in[1]`` through the block
``buried_pin.lef`` (bad case)  openroad   20.16 um  stopped                     DRT-0073, no access point for
                                                                                ``u_block/data_in[1]``
=============================  =========  ========  ==============  ==========  ==========================================

No pin was missed, so the abstract writer was not changed and the views in ``build/handoff`` were not rebuilt. Both routers treat a pin that reaches the block edge as open from outside, although the obstruction covers it. The router enters each pin on Metal3 by up to 0.58 um, inside the pin's 1 um, and takes 170 of the 184 nets up to Metal5 outside the block. openroad stops its Metal3 wire exactly on the block edge, where it abuts the end of the pin. The margin of 302.4 um keeps the block's pins on the die's tracks, and the margin of 300 um shows that the pins are reached off that grid as well.

The bad case in ``tests/cases/handoff`` is a 40.32 x 25.2 um block with four pins and the same whole-layer obstruction, whose pin ``data_in[1]`` lies 5 um inside the west edge. The router routed it through the obstruction with seven shorts, and the trial refused it::

    pin access: 3 of 4 signal pins reached, 7 router violations
    pin access: not reached: data_in[1]
    pin access: FAIL buried_pin.lef

``make handoff-pin-access-test``, which ``make test`` runs, expects exactly that. The connection test alone was also seen to fail once, outside the project, on the frozen trial with one route deleted and one top pin moved 0.42 um after routing. It reported 182 of 184 pins reached and 0 violations.

Not checked:

- The trial die is empty. It has no chip power grid on TopMetal2 over the block, no neighbouring blocks and no other wiring, so access to the pins at their pitch of 3.36 um under a chip's congestion was not tried.
- Antennas are not part of the check. The router repaired antenna violations on 54 nets during detailed routing on its own. openroad's ``check_antennas`` still found 11 nets over the limit on those routes, on 300 um of Metal3 into a block input, and 53 of the 110 input nets on openroad's own routes, which carry no repair. The two checkers read the abstract's antenna figures differently, and this was not traced. Long chip wires into the block's inputs need the chip's antenna repair.
- Only the router and openroad were tried.

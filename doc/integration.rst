Integration notes
=================

The block is a flat hard macro, ``bragg``, with one clock, one reset and no asynchronous inputs. These notes give what you need to place it in the receiver SoC and to close timing and power around it.

Views
-----

Once the layout flow has written its final layout (``make flow-final``, which leaves ``build/flow/final/bragg.def`` with the GDS and netlist beside it), ``make handoff`` builds the views from it into ``build/handoff/``. It does not run the flow itself, and it takes about two and a half minutes. Each view is checked as soon as it is written, and the target stops on the first view that is missing or fails its check. ``build/handoff/views.txt`` lists every view with its size, the program that wrote it, its time and its check.

==================================  ===================================================================  ==================
View                                Contents                                                             Written by
==================================  ===================================================================  ==================
``bragg.gds``                       Layout, with the SRAMs and cells merged from the PDK                 copy
``bragg.v``                         Final netlist, with the scan chains stitched                         copy
``bragg.lef``                       Abstract with the signal pins on Metal3, the VDD and VSS straps on   the router
                                    TopMetal1, and obstructions over the whole die on Metal1 to
                                    TopMetal1
``bragg.sdc``                       Constraints of mode ``func`` as signed off, in one file              openroad
``bragg_slow_1p08V_125C.lib``       Timing model for each corner, each written in a session of its own   the router
``bragg_typ_1p20V_25C.lib``
``bragg_fast_1p32V_m40C.lib``
``bragg_slow_1p08V_125C.spef``      Parasitics for each corner                                           openroad
``bragg_typ_1p20V_25C.spef``
``bragg_fast_1p32V_m40C.spef``
``pin_order.csv``                   Edge, layer and position of every pin                                ``scripts/pin_order.py``
==================================  ===================================================================  ==================

The ECO database of the late kit update has the same pins, outline and macros. ``make signoff`` writes its views into ``build/handoff/eco/`` with the same target, from ``build/eco/final/bragg.def`` and the updated extraction rules (``make handoff HANDOFF_DEF=build/eco/final/bragg.def HANDOFF_OUT=build/handoff/eco HANDOFF_RULES=build/eco/kit/rcx_patterns.rules``, with absolute paths). The GDS and netlist are taken from beside the DEF under the same name. The ECO script itself is ``eco/eco.tcl``, run by ``make eco-final``.

Parasitics
~~~~~~~~~~

The parasitics are extracted in openroad, as sign-off extracts them, with the layout flow's rules (``rcx_patterns.rules`` of the platform) and couplings under 0.1 fF grounded. The typical corner has the nominal capacitance of the rules. Sign-off takes the slow corner at 1.12 and the fast corner at 0.88 times that capacitance, so the slow and fast files have the ground and coupling capacitance scaled by these factors, with nominal resistance. The check holds their total to the factor within 0.1%.

Every net of the netlist is in each file except 11 nets with one connection: the outputs of eight tie cells that drive nothing, and bit 63 of the read data of HOLD0, HOLD1 and HOLD2, which is always zero and unused.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, because with several corners loaded every model took the slow clock-to-output. The session reads the constraints of ``bragg.sdc`` without the ``set_driving_cell`` lines, so that no driver delay is counted into the arcs, and then that corner's parasitics. The models are of mode ``func``, so ``scan_en`` and ``test_mode`` have no arcs (they are held at 0). No model of scan shift is written. The clock pin ``clk`` carries the minimum and maximum insertion delay of the block's tree, which you balance the chip's tree against.

The models carry no on-chip variation derate, so you apply the chip's own. As a spot check at a load of 10 fF, the fast model gives 1.228 ns (late) and 1.122 ns (early) from ``clk`` to ``m_rec_valid``, and flat timing of the layout gives 1.289 and 1.066 ns with its 5% derates, which is 1.228 and 1.122 ns without them. No other arc has been compared with flat timing. Note that each output pin declares the capacitance of its own wire inside the block (0.18 pF on ``m_rec_valid``), and the load tables start there.

Constraints
~~~~~~~~~~~

``bragg.sdc`` is ``constraints/func.sdc`` as sign-off reads it, written out by ``write_sdc`` after the parasitics are loaded and the tree is marked built. It reads without the sign-off helpers. The port budgets count from a register near the mean clock arrival (``-reference_pin``, which OpenSTA reads), and sign-off picks that register at each corner alone. One file holds one such register, so it is the one of the fast corner, where hold at the ports binds. Read back on the final layout, the file gives the same worst setup and hold slack as ``constraints/func.sdc`` at the slow and fast corners, and 15 ps less hold slack at the typical corner. The driving cell is written without its library, so that the file reads at any corner.

Pin order
~~~~~~~~~

``pin_order.csv`` has a title line, a header and one row a pin: order, pin, direction, edge, layer and position along the edge in um. The edges run west, north, east and south, each from its lower or left end, and the supply straps follow as edge ``face``, at the x of their centre. In the final layout 111 pins lie on the west edge from y = 743.0 to 1120.1 um and 73 on the east edge from y = 216.7 to 523.7 um, all on Metal3.

Checks
~~~~~~

==============  ============================================================================================
View            Check
==============  ============================================================================================
Every view      It exists and is not empty
GDS             It begins with a GDS header, holds a structure ``bragg`` and equals the flow's GDS
Netlist         Module ``bragg`` has ports and instances
LEF             Macro ``bragg`` has a size, supply pins, obstructions, and signal pins equal to the netlist's ports
Liberty         Cell ``bragg`` has pins equal to the netlist's ports and a clock pin, the nominal voltage and
                temperature of its corner, and an arc at every port except those held by case analysis
SPEF            Design ``bragg`` names every net of the netlist, except nets with one connection or none;
                slow and fast are 1.12 and 0.88 times the typical capacitance
SDC             It reads no other file, creates a clock on a port, and sets minimum and maximum delays on
                every other port that no case analysis holds
Pin order       Every signal pin lies on one edge, once, and the pins equal the netlist's ports
==============  ============================================================================================

A check that cannot read its input fails as well. ``make handoff-test`` shows each check refusing a bad view from ``tests/cases/handoff``, and ``make handoff-test-views`` shows the LEF check refusing the built abstract with one pin cut out.

Clock and reset
---------------

``clk`` is the only clock pin, on the west edge. In operation it carries 102.4 MHz, twice the receiver's 51.2 MHz ADC rate. In scan shift the chip's clock controller selects the 25 MHz tester clock onto the same pin, and ``scan_en`` and ``test_mode`` are held high. The block's own tree starts at the pin, so you balance the chip's tree to the pin and take the block's insertion delay from its timing model.

``rst_n`` may be asserted at any time and must stay low for at least 8 cycles. It is released through the block's own two-stage synchronizer, so you drive it from the chip's reset synchronizer in the ``clk`` domain with 4.0 ns of input delay, as the specification's budget gives.

Port budgets
------------

The block was closed against these external delays, counted from the mean clock arrival at the block's port registers:

==============================  ============  ============
Ports                           Input delay   Output delay
==============================  ============  ============
``s_axis_*`` (west)             3.9 ns        3.9 ns
``m_rec_*`` (east)              none          4.9 ns
``rst_n``                       4.0 ns        none
Scan and test ports (``func``)  3.9 ns        3.9 ns
Every port in ``shift``         10 ns         10 ns
==============================  ============  ============

The minimum delay is 0 ns everywhere. ``s_axis_tready`` is the AND of a register and ``rst_n``, so it has a combinational path from ``rst_n``, and both budgets apply to it.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run north to south. TopMetal2 belongs to the chip. You connect the chip's TopMetal2 straps across them, and the static IR drop figure of the block assumes feeds where the chip's TopMetal2 straps cross them, at the pitch given in the sign-off configuration. The drop within the block is at most the specification's 3% of the supply, and that share comes out of the chip's own IR budget, because the drops of the two levels add.

Note that the SRAMs' fast Liberty is characterized at -55 C, while the standard cells' fast corner is at -40 C. The block's fast timing model uses the SRAM views as the PDK ships them.

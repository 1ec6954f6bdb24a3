Integration notes
=================

The block is a flat hard macro, ``bragg``, with one clock, one reset and no asynchronous inputs. These notes give what you need to place it in the receiver SoC and to close timing and power around it.

Views
-----

``make handoff`` builds the views from a clean checkout into ``build/handoff/``:

==================  ===============================================================
View                Contents
==================  ===============================================================
``bragg.gds``       Layout, with the SRAMs and cells merged from the PDK
``bragg.lef``       Abstract with pins, obstructions on Metal1 to TopMetal1
``bragg_*.lib``     Timing model for each corner, each written in a session of its own
``bragg.v``         Final netlist
``bragg_*.spef``    Parasitics for each corner
``bragg.sdc``       Constraints of mode ``func`` as signed off
``pin_order.csv``   Edge, layer and order of every pin
==================  ===============================================================

The ECO database has the same pins, outline and macros, and its own GDS, netlist and parasitics.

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

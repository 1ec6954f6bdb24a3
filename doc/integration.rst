Integration notes
=================

The block is a flat hard macro, ``bragg``, with one clock, one reset and no asynchronous inputs. It comes as two databases with the same outline, pins and macros: the frozen database, which signed off first, and the ECO database of the late kit update. Release 2.0 adds revision B, a new layout in the same outline, which the chip takes in place of the ECO database (section Revision B). These notes give what you need to place any of them in the receiver SoC and to close timing and power around it. After release 7.0 the reset mends gave every level a new layout (README); a figure below is of its own release's layout unless it names the layout of the reset mends. Figures marked as from the hand-off run were read from the views of a clean checkout's ``make signoff`` at commit 5c91a67, which built both databases and ran ``make handoff`` and ``make handoff-eco`` on them.

Views
-----

``make handoff`` builds the views of the frozen database from ``build/flow/final/bragg.{def,gds,v}`` into ``build/handoff/``, and ``make handoff-eco`` builds those of the ECO database from ``build/eco/final/bragg.{def,gds,v}`` into ``build/handoff/eco/``. Neither runs the layout flow. Run them after ``make flow-final`` and ``make eco-kit eco-final``, or let ``make signoff`` run all of it. A view is rebuilt whenever its layout, its script or its check changes, and each view is checked as soon as it is written. The target stops on the first view that is missing or fails its check, and ``views.txt`` in the output folder lists every view with its size, the program that wrote it, its time and its check. Work files (the nominal extraction, the model constraints, the port timing and the logs) go to ``build/handoffwork`` and ``build/handoffwork/eco``. Both targets took about a minute and a half.

==============================  ============================================================  ===========================================
View                            What it is                                                    What it rests on
==============================  ============================================================  ===========================================
``bragg.gds``                   Layout, with the SRAMs and cells merged from the PDK          The flow's GDS, copied
``bragg.v``                     Final netlist, with the scan chains stitched                  The layout's netlist, copied
``bragg.lef``                   Abstract: outline, signal pins, supply straps as pins, and    The routed DEF
                                obstructions over the die on every layer in use
``pin_order.csv``               Edge, layer and position of every pin                         The routed DEF
``bragg_func.sdc``              Constraints of mode ``func``, in one file                     ``constraints/func.sdc`` on the extracted
                                                                                              layout at the fast corner
``bragg_shift.sdc``             Constraints of mode ``shift``, in one file                    ``constraints/shift.sdc``, the same way
``bragg_CORNER.spef``           Parasitics of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and      The routed DEF and the extraction rules
                                ``fast_1p32V_m40C``                                           that sign-off uses for that database
``bragg_CORNER.lib``            Timing model of mode ``func`` at each corner                  The routed DEF, that corner's Liberty and
                                                                                              parasitics, and ``bragg_func.sdc``
``eco_scripts/``                The ECO script and the kit update that writes what it reads   The files of ``eco/``, copied
==============================  ============================================================  ===========================================

The abstract and the timing models are written by the router, the parasitics and the constraints by openroad, whose extractor and timer sign-off runs (the README in ``tools/`` says which program runs each step).

Outline and pins
----------------

The die is 2,370.72 x 1,481.76 um, with its origin at the lower left corner. All 184 signal pins are 1 x 0.2 um shapes on Metal3 that touch the die edge. ``pin_order.csv`` has a title line, a header and one row a pin: order, pin, direction, edge, layer and position along the edge in um. The edges run west, north, east and south, each from its lower or left end, and the supply straps follow as edge ``face``, at the x of their centre.

==============  =====  ===========================================================================  ========================
Edge            Pins   Ports                                                                        Span (um, from the run)
==============  =====  ===========================================================================  ========================
West            111    ``clk``, ``rst_n``, ``s_axis_*``, ``scan_en``, ``test_mode``, ``scan_in``    y = 743.0 to 1120.1
East            73     ``m_rec_valid``, ``m_rec_data``, ``scan_out``                                y = 216.7 to 523.7
North, south    0
==============  =====  ===========================================================================  ========================

The abstract obstructs the whole die on every layer that the layout uses, Metal1 to TopMetal1, so you reach the pins at the die edge and cross the block only on TopMetal2.

The obstruction covers the pins as well, so your router must enter each pin through its end on the edge. ``make handoff`` and ``make handoff-eco`` check that a router can: they place the abstract in a trial die 302.4 um larger on every side and route a net from each signal pin to the nearest edge of the trial die on Metal2 to TopMetal2. Both abstracts had all 184 pins reached with no router violation, in the router and in openroad (runs record "Pin access of the abstract"). The trial die was empty, so access under your own wiring was not tried, and the long wires into the block's inputs need your antenna repair.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the grid's top straps, which run north to south. Read them from the abstract, whose ``VDD`` and ``VSS`` pins hold exactly the straps of the layout on their layer, or from the LEF line of ``views.txt``, which gives their layer, count and pitch. In the hand-off run both databases had 31 ``VDD`` and 31 ``VSS`` straps on TopMetal1, 3.6 um wide at a pitch of 75.6 um for each rail and from y = 11.12 to 1,470.64 um, except that 11 of the VSS straps reach down to 10.71 um or up to 1,471.05 um. Straps of the grid on lower layers lie inside the obstruction and are no pins. They include Metal5 over the SRAMs and over the core, where the straps are 2 um wide and come in pairs every 75.6 um, in the gaps between the rails.

TopMetal2 belongs to the chip. You connect the chip's TopMetal2 straps across the block's straps with TopVia2 wherever they cross. Sign-off's static IR drop assumes horizontal TopMetal2 straps at a pitch of 100 um for each rail, ``VDD`` at y = 50 + 100k um and ``VSS`` at y = 100 + 100k um (k = 0, 1, ...), fed where they cross every strap of their rail: 15 rows of 31 feed points for ``VDD`` and 14 rows of 31 for ``VSS``. The points are generated by ``scripts/power_feeds.py`` from the power grid script and the outline into ``signoff/bragg.feeds.toml``, which every sign-off configuration includes. To judge other chip straps, you change their pitch and first rows in that script, run ``make power-feeds`` and run sign-off again. If your straps lie elsewhere or farther apart, the block's drop differs from the figure in the README. The specification's 3% of the supply is the block's share, and it comes out of the chip's own IR budget, because the drops of the two levels add.

Clock and reset
---------------

``clk`` is the only clock pin, on the west edge. In operation it carries 102.4 MHz, twice the receiver's 51.2 MHz ADC rate. In scan shift the chip's clock controller selects the 25 MHz tester clock onto the same pin, and ``scan_en`` and ``test_mode`` are held high. The block's own tree starts at the pin, so you balance the chip's tree to the pin. Each timing model gives the tree's insertion delay on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and latest arrival at the block's registers and SRAM clock pins, without derates and for a clock slew of zero at the pin:

======================  ======================  ======================
Corner                  ECO, 0.1.4 (ns)         Frozen, 0.1.3 (ns)
======================  ======================  ======================
``slow_1p08V_125C``     0.796 to 1.979          0.801 to 1.860
``typ_1p20V_25C``       0.532 to 1.262          0.540 to 1.171
``fast_1p32V_m40C``     0.365 to 0.883          0.378 to 0.799
======================  ======================  ======================

The figures are from the models of the release 1.2 run. Each database's models are written with the cell Liberty revision that it is signed off with (Liberty revisions below), and the wider spread of the ECO database's tree comes mostly from that revision.

``rst_n`` may be asserted at any time and must stay low for at least 8 cycles. It is released through the block's own two-stage synchronizer, so you drive it from the chip's reset synchronizer in the ``clk`` domain with 4.0 ns of input delay, as the specification's budget gives. The pin also reaches ``s_axis_tready`` through an AND gate and the east port registers' data inputs, so its setup arc in the timing models covers those registers as well as the synchronizer. The east port changes only at clock edges, a reset included: the record on the port in the cycle in which ``rst_n`` falls is transferred at the first edge that samples it low, and ``m_rec_valid`` is low after every such edge (interface, Reset), so the packer never samples a valid that changes inside its setup window. The port registers have no clear, so at power-up ``m_rec_valid`` is undefined until the first ``clk`` edge with ``rst_n`` low: run ``clk`` through the power-up reset, or have the packer ignore the port until ``rst_n`` rises.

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

The timing models give the same budgets as times at the pins, counted from the clock edge at ``clk``. The table gives the worst of each group of ports on the ECO database, from its port timing with the cell Liberty 0.1.4, for zero slew at every pin and 10 fF on every output (``scripts/port_budgets.py`` prints it from the hand-off work folder of the release 1.2 run). Setup and hold are the times before and after the clock edge within which a data pin must be stable, and a negative setup means that the pin may change after the edge. The frozen database's figures with 0.1.3 lie within 0.31 ns of these.

==================================  ==============  ==============  ==============
Arc                                 Slow (ns)       Typical (ns)    Fast (ns)
==================================  ==============  ==============  ==============
Setup, ``s_axis_tdata``             2.472           1.478           0.901
Setup, ``s_axis_tlast``             2.052           1.244           0.766
Setup, ``s_axis_tvalid``            2.158           1.331           0.836
Setup (recovery), ``rst_n``         -0.589          -0.359          -0.227
Setup, ``scan_in``                  0.282           0.092           -0.018
Hold, ``s_axis_tdata``              1.466           0.943           0.657
Hold, ``s_axis_tlast``              1.124           0.729           0.516
Hold, ``s_axis_tvalid``             1.085           0.680           0.470
Hold (removal), ``rst_n``           1.105           0.690           0.459
Hold, ``scan_in``                   1.396           0.868           0.624
Latest output, ``m_rec_data``       4.280           2.587           1.637
Latest output, ``m_rec_valid``      3.021           1.880           1.248
Latest output, ``s_axis_tready``    3.635           2.252           1.476
Latest output, ``scan_out``         3.399           2.113           1.392
Earliest output, ``m_rec_data``     2.488           1.542           1.031
Earliest output, ``s_axis_tready``  3.296           2.023           1.327
``rst_n`` to ``s_axis_tready``      0.943 to 0.970  0.591 to 0.606  0.397 to 0.411
==================================  ==============  ==============  ==============

Timing models
-------------

Each corner's model is written in a session that loads only that corner's Liberty and parasitics, because with several corners loaded every model took the slow clock-to-output. The session reads ``bragg_func.sdc`` without its ``set_driving_cell`` lines, because the writer counts a driving cell, the clock's above all, into every arc. The tables therefore start at zero input slew and leave your own drivers to the table lookup. The models are of mode ``func``, so ``scan_en`` and ``test_mode`` have no arcs (they are held at 0), and no model of scan shift is written.

The setup and hold arcs hold the block's 5% on-chip variation derates, as sign-off times them, and no clock uncertainty. The delay arcs (clock to output, ``rst_n`` to ``s_axis_tready``) and the clock tree arcs are nominal, so you apply the chip's own derates to them. Each output pin declares the capacitance of its own wire inside the block (0.259 pF on ``m_rec_valid`` at the slow corner), and the load tables start there. Your timer adds that capacitance to the load that it sees outside the block, as openroad does when it reads the model.

The SRAMs' fast Liberty is characterized at -55 C, while the standard cells' fast corner is at -40 C. The fast model uses the SRAM views as the PDK ships them.

Liberty revisions
-----------------

Two releases of the standard-cell Liberty are installed. The PDK's, in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, is revision 0.1.4. The flow platform's copy, in ``$FLOW_HOME/platforms/ihp-sg13g2/lib``, is revision 0.1.3. The chip takes the ECO database, ``bragg_eco``, which is timed with 0.1.4. The frozen database, ``bragg``, is the database before the kit update and stays timed with 0.1.3. Each database's timing models and constraints are written with its own revision, so they rest on the timing that the database is signed off with. ``make handoff-eco`` reads 0.1.4 through the links in ``build/eco/kit/lib``, which ``eco/cell_liberty.py`` makes after checking the revision string of each file. Every hand-off session that reads a cell Liberty (the model, the port timing, and the writing and reading back of the constraints) checks its revision string against ``HANDOFF_REVISION`` (0.1.3 for ``make handoff`` and 0.1.4 for ``make handoff-eco``) and stops on any other. The SRAMs' Liberty comes from the PDK at every step, except that sign-off reads the platform's copy of the 512x64 view, which has the same tables.

======================================================  ==========================  ========
Step or view                                            Cell Liberty                Revision
======================================================  ==========================  ========
Synthesis and its cell and area report                  PDK, slow                   0.1.4
Equivalence check and scan shift simulation             PDK, cell functions only    0.1.4
Layout flow, floorplan to final report                  Platform, slow and fast     0.1.3
Kit update (banned cells, added stage delay)            PDK, slow and fast          0.1.4
ECO script and coupling what-if                         PDK, slow and fast          0.1.4
Sign-off timing of ``bragg``                            Platform, three corners     0.1.3
Sign-off timing of ``bragg_eco``                        PDK, three corners          0.1.4
Views of ``bragg`` (models, port timing, constraints)   Platform, each corner       0.1.3
Views of ``bragg_eco`` (models, port timing,            PDK, each corner            0.1.4
constraints)
======================================================  ==========================  ========

The two revisions differ mainly in the pin capacitance. Revision 0.1.4 gives each input pin a capacitance range where 0.1.3 gives one value, and the timer then loads the late paths more and the early paths less. A copy of 0.1.4 without the ranges times the frozen database as 0.1.3 does, to 0.1 ps. Every spread between early and late arrivals grows, which costs setup and hold at once. On the frozen database at the fast corner, for example, the clock at ``g_solver[1].u_solver.vec[16][2]`` arrives between 0.744 and 0.822 ns with 0.1.3 and between 0.696 and 0.900 ns with 0.1.4.

The constraints name the reference register of the port budgets that the fast corner gives with the database's revision. For ``bragg`` with 0.1.3 it is ``g_solver[1].u_solver.vec[16][2]``, the register that sign-off takes. For ``bragg_eco`` with 0.1.4 it is ``u_ingest.u_window.lower_q[4]``.

The ECO database was closed with 0.1.4 within the ECO (document "Late kit update", section Cell Liberty 0.1.4). The table gives the worst slack of each database with sign-off's parasitics and each revision, in ns, from ``make liberty-whatif`` in the release 1.2 run. The revision that each database is signed off with gives sign-off's own figures there. Setup is at the slow corner and hold at the fast corner. In mode ``shift`` the setup slack is above 18.6 ns, and the hold slack is that of ``func``, on the same paths.

==========  ========  ==============  ==============  ==============  ==============  =============
Database    Revision  Setup WNS       Setup TNS       Hold WNS        Hold TNS        Sign-off
==========  ========  ==============  ==============  ==============  ==============  =============
ECO         0.1.4     +0.044          0               +0.026          0               yes
ECO         0.1.3     +0.466          0               +0.097          0               what-if
Frozen      0.1.3     +0.392          0               +0.064          0               yes
Frozen      0.1.4     -0.033          -0.042          -0.053          -0.149          what-if
==========  ========  ==============  ==============  ==============  ==============  =============

The ECO database therefore meets timing with either revision. The frozen database, which the chip does not take, fails with 0.1.4, and this stays a risk of that database alone:

- Setup at the slow corner fails by 0.033 ns from ``u_ingest.u_window.window_q[2]`` to ``u_ingest.u_window.product0[29]`` and ``product0[30]``. The newer revision moves the launch clock 0.099 ns later and lengthens the data path by 0.348 ns.
- Hold at the fast corner fails by 0.053 ns on four endpoints, the scan data pins of ``u_fft.u_datapath.product1[21]``, ``product1[24]`` and ``left1[6]`` from ``scan_in``, and ``u_ingest.u_window.sample_q[86]`` from ``s_axis_tdata[86]``. On the worst of them the capture clock arrives 0.080 ns later and the port budget's reference register 0.036 ns earlier.

Time each database with the revision that its views were written with, 0.1.4 for ``bragg_eco`` and 0.1.3 for ``bragg``. ``make -j 4 liberty-whatif LIBERTY_NAME=NAME`` repeats the comparison for the sign-off run ``build/signoff/NAME``, and you give ``LIBERTY_DEF`` for any database other than ``bragg`` and ``bragg_eco``.

Parasitics
----------

The parasitics are extracted as sign-off extracts them: in openroad, from the routed DEF, with the PDK's OpenRCX rules (``IHP_rcx_patterns.rules``) for the frozen database and the updated rules of the kit update (``build/eco/kit/openrcx/IHP_rcx_patterns.rules``) for the ECO database. The rules are nominal. Sign-off takes the slow corner at 1.12 and the fast corner at 0.88 times their capacitance, with nominal resistance, and writes that factor as the file's capacitance unit. The three files of a database are therefore one extraction whose ``*C_UNIT`` line reads ``1.12 PF``, ``1 PF`` and ``0.88 PF``. A reader that honours the unit, as openroad and the router do, sees the corner's capacitance. Check that yours does before you use the slow or fast file.

Every net of the netlist is in each file except 3 nets with one connection: bit 63 of the read data of HOLD0, HOLD1 and HOLD2, which is always zero and unused.

Constraints
-----------

``bragg_func.sdc`` and ``bragg_shift.sdc`` are ``constraints/func.sdc`` and ``constraints/shift.sdc`` as sign-off reads them, written out by ``write_sdc`` after the fast corner's parasitics are loaded and the tree is marked built. They read without the sign-off helpers. The port budgets count from a register near the mean clock arrival (``-reference_pin``, which OpenSTA reads), and sign-off picks that register at each corner alone. One file holds one such register, so it is the one of the fast corner, where hold at the ports binds. The driving cell is written without its library, so that the files read at any corner. Both files name the clock port, the scan and test ports and the reference register of the final netlist, so use them with that netlist.

Scan and test
-------------

The registers form eight scan chains of 633 mux-D flip-flops each, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge. The chains are stitched by location, so their order follows the layout and is not listed. To shift, you hold ``scan_en`` and ``test_mode`` high and clock ``clk`` at up to 25 MHz. ``test_mode`` also hands every register's reset to ``rst_n`` directly, past the synchronizer, so that the tester controls reset. In operation you tie ``scan_en`` and ``test_mode`` low, and ``scan_out`` may stay open.

ECO database
------------

The ECO takes the foundry's late release into the frozen routed database in two stages. The first split each of the 397 four-input NAND and NOR gates into two gates (794 changed instances) and left no banned cell. The second repaired, on the PDK's cell Liberty 0.1.4, the setup of the ingest window multiplier and the hold of four port paths (28 changed instances, 17 of them new buffers). Together they change 822 instances against a budget of 2,467, 5% of the frozen cells, and the nets of the changed cells were routed again. The ECO kept the outline, the pins and their order, the macros, the placement of every other cell and the clock tree, so the abstract and the pin order of both databases are the same, apart from the antenna figures of ``scan_in[1]`` to ``scan_in[3]``, whose input buffers became delay cells. ``make handoff-eco-pins`` compares the two. The timing models, parasitics and constraints differ, because the cells, the extraction rules and the cell Liberty revision changed, so use the ECO database's own views with its layout. ``eco_scripts/`` holds the ECO script (``eco.tcl``), the kit update that derives the banned cells, placement RC and extraction rules from the installed PDK (``kit_update.py``), the revision check of the cell Liberty (``cell_liberty.py``), the count of changed cells (``eco_count.py``), the what-if timing (``whatif.tcl``, ``liberty_whatif.tcl``) and their make targets and notes. The document "Late kit update" describes them.

Revision B
----------

Release 2.0 adds revision B (level ``bragg_b``), a new layout of the block with the revised two-source scan, built on the updated kit from synthesis on (specification, Revision B). It takes the place of the ECO database ``bragg_eco`` in the chip. The die, the pins and their order, the TopMetal1 straps, the feed points of the IR analysis, the ports and the SRAM places are those of release 1.2, so your floorplan, grid and wiring around the block stay as they are. Everything inside the outline is laid out anew, so you take the 2.0 views as one set and re-close the items of this section.

``bragg`` and ``bragg_eco`` take revision B's solver, and their views from ``make handoff`` and ``make handoff-eco`` come from their layouts of the reset mends (README).

Views of 2.0
~~~~~~~~~~~~

Revision B's hand-off writes the views of the Views section, apart from ``eco_scripts/``, under its build root ``build/bragg_b``. The netlist, layout, parasitics, timing models and constraints are new, so use the 2.0 views with the 2.0 layout only. ``make handoff-b-compare`` compares the 2.0 views with the views of the 1.2 ECO database. The abstract's pins, pin order and supply straps must equal those of 1.2, and no pin's antenna gate area may be smaller. The pin access trial of the Views section runs on the 2.0 abstract as well.

The views of revision B rest on the cell Liberty 0.1.4 and the updated extraction rules:

================================================  ==================================  ========  ==================================
Step or view                                      Cell Liberty                        Revision  Wires
================================================  ==================================  ========  ==================================
Synthesis and its cell report                     PDK, slow                           0.1.4     none
Layout flow, floorplan to final report            Platform copy, slow and fast        0.1.4     Scaled placement RC, updated rules
Sign-off timing                                   PDK, three corners                  0.1.4     Updated rules
Models, port timing, constraints and parasitics   PDK, each corner                    0.1.4     Updated rules
================================================  ==================================  ========  ==================================

Every hand-off session of revision B checks the cell Liberty's revision against 0.1.4 and stops on any other, as those of ``bragg_eco`` do. The parasitics take the updated rules at 1.12, 1 and 0.88 times their capacitance, as in Parasitics.

Interface timing
~~~~~~~~~~~~~~~~

At each corner, the clock insertion on ``clk`` and every pin's setup, hold and output delay in the 2.0 models must lie within 0.1 ns of the 1.2 ECO models. ``make handoff-b-compare`` compares them. A pin that moves further is an item that the chip re-closes. Revision B's clock tree reaches the port registers later than release 1.2's, and its port registers stand elsewhere, so most arcs move: 594 of the 728 arcs at the slow corner, 508 at the typical and 425 at the fast one. ``signoff/bragg_b.reclosure.csv`` lists each of them with the 1.2 and the 2.0 figure, and the comparison fails on any arc beyond 0.1 ns that the list does not hold with both figures; since the reset mends it lists the 2,043 arcs that move between the new layouts of revision B and of the ECO database. The summary, from the run of commit 80cf130 (ns, 2.0 less 1.2, median and range):

==================================  ===============================  ===============================
Arcs                                Slow                             Fast
==================================  ===============================  ===============================
``s_axis_tdata`` setup              +0.265 (-1.159 to +0.989)        +0.162 (-0.353 to +0.386)
``s_axis_tdata`` hold               -0.423 (-0.844 to +1.067)        -0.168 (-0.322 to +0.333)
``m_rec_data`` latest output        +0.200 (-1.292 to +0.559)        +0.132 (-0.356 to +0.274)
Clock insertion, 1.2                0.796 to 1.979                   0.365 to 0.883
Clock insertion, 2.0                1.047 to 2.319                   0.506 to 1.024
==================================  ===============================  ===============================

The layout repairs the west inputs' hold against an earliest arrival of -0.25 ns, so their hold at the pins mostly falls against 1.2 and their setup rises. Where your budget for an input or output was closed against the 1.2 model, time it again with the 2.0 model.

The clock pin's antenna gate area is smaller in 2.0: 1.4508 um², an ``sg13g2_buf_16`` at the root of the tree, against 1.9344 um² (an ``sg13g2_inv_8``) in 1.2. Run the chip's antenna check on the net that drives ``clk`` again. Every other pin has at least its 1.2 gate area.

Scan chains
~~~~~~~~~~~

The eight chains keep their ports and are still stitched by location from ``scan_in[i]`` to ``scan_out[i]``. Revision B's solvers have more flip-flops, so the chains are longer:

=========================  ============  ===========================
Figure                     1.2           2.0
=========================  ============  ===========================
Chains                     8             8
Flip-flops per chain       633           649 or 650
Scan flip-flops            5,064         5,198
=========================  ============  ===========================

The longer chains lengthen the shift of each pattern, so the tester's pattern length changes, and the chip's scan patterns must be generated again from the 2.0 netlist.

Revision C
----------

Release 3.0 adds revision C (level ``bragg_c``), a new layout of revision B's function with finer clock gates in the solvers, built on the updated kit (specification, Revision C). It draws less power on the workload than revision B and is meant to take its place in the chip. The die, the pins and their order, the TopMetal1 straps, the feed points, the ports, the SRAM places and the eight scan chains are revision B's, so your floorplan, grid and wiring stay as they are. Every port carries revision B's values in the same cycles, so your verification of the chip's traffic with revision B stands.

Views of 3.0
~~~~~~~~~~~~

``make handoff-c`` writes revision C's views, as revision B's, on the cell Liberty 0.1.4 and the updated rules, under ``build/bragg_c/handoff``. ``make handoff-c-compare`` compares them with revision B's views. The abstract's pins, pin order and straps equal revision B's, every pin's antenna gate area is at least revision B's, and ``clk`` is back at release 1.2's 1.9344 um², an ``sg13g2_inv_8`` at the root of the tree. The antenna item of revision B on ``clk`` therefore closes with revision C.

Interface timing
~~~~~~~~~~~~~~~~

Revision C's clock tree is rebuilt around the new gates, and the ingest is held in a shorter region to leave room for the FFT, so the interface moves against revision B's models although the ports' cycles do not. The port registers' clock lies within 0.05 ns of revision B's only at the fast corner (signoff/pending, ``bragg_c_port_clock``). 940 arcs move beyond 0.1 ns: 496 at the slow corner, 341 at the typical and 103 at the fast one. ``signoff/bragg_c.reclosure.csv`` lists each with revision B's and revision C's figure, and the comparison fails on any arc beyond 0.1 ns that the list does not hold with both figures. The summary (ns, revision C less revision B, median and range of the listed arcs):

==================================  ===============================  ===============================
Arcs                                Slow                             Fast
==================================  ===============================  ===============================
``s_axis_tdata`` setup              -0.179 (-0.910 to +0.923)        -0.104 (-0.356 to +0.342)
``s_axis_tdata`` hold               +0.160 (-0.617 to +0.428)        -0.141 (-0.202 to +0.111)
``m_rec_data`` latest output        +0.173 (-0.230 to +0.488)        +0.005 (-0.122 to +0.166)
``m_rec_data`` earliest output      +0.204 (-0.193 to +0.532)        +0.111 (-0.102 to +0.190)
==================================  ===============================  ===============================

Where your budget for an input or output was closed against revision B's model, time it again with revision C's. Run the chip's antenna check on the net that drives ``clk`` again, now against the larger gate.

Scan chains
~~~~~~~~~~~

The chains keep their ports and their stitching by location. Revision C has four more scan flip-flops than revision B, which the new gates' enable pipeline adds:

=========================  ===========================  ===========================
Figure                     2.0                          3.0
=========================  ===========================  ===========================
Chains                     8                            8
Flip-flops per chain       649 or 650                   650 or 651
Scan flip-flops            5,198                        5,202
=========================  ===========================  ===========================

The tester's pattern length changes with the longer chains, and the chip's scan patterns must be generated again from the 3.0 netlist. The new clock gates take ``scan_en`` as their test enable, as the released gates do, so every register shifts.

Revision D
----------

Release 4.0 adds revision D (level ``bragg_d``), the 112.64 MHz speed grade of revision C (specification, Revision D). Run ``clk`` at 8.87784 ns. The die, the pins and their order, the TopMetal1 straps, the feed points, the ports, the SRAM places and the eight scan chains are revision C's, so your floorplan, grid and wiring stay as they are. Every port carries revision C's values, and so revision B's, in the same cycles, so your verification of the chip's traffic stands, counted in cycles. The port budgets keep their nanoseconds: 3.9 ns in and out on the west interface, 4.9 ns out on the east, 4.0 ns on ``rst_n``. From ``rst_n`` to ``s_axis_tready`` the block leaves your DMA 7.9 ns of the 8.878 ns period.

Views of 4.0
~~~~~~~~~~~~

``make handoff-d`` writes revision D's views on the cell Liberty 0.1.4 and the updated rules, timed at 8.87784 ns, under ``build/bragg_d/handoff``. ``make handoff-d-compare`` compares them with revision C's views. The abstract's pins, pin order and straps equal revision C's, and every pin's antenna gate area is at least revision C's: ``clk`` drives the inverter root's 1.9344 um², and ``scan_en`` an ``sg13g2_inv_16`` (3.8688 um²) followed by an inverter, because no buffer has so large a gate.

Interface timing
~~~~~~~~~~~~~~~~

1,448 arcs move beyond 0.1 ns against revision C's models in release 4.0's layout: 520 at the slow corner, 477 at the typical and 451 at the fast one. ``signoff/bragg_d.reclosure.csv`` lists each with revision C's and revision D's figure, and the comparison fails on any arc beyond 0.1 ns that the list does not hold with both figures; between the layouts of the reset mends of revisions C and D it lists 1,547. The moves by pin class (ns, revision D less revision C, median and range of the listed arcs):

=============================  ============================  ============================
Arcs                           Slow                          Fast
=============================  ============================  ============================
West inputs, setup             -0.920 (-1.567 to -0.191)     -0.349 (-0.592 to -0.104)
West inputs, hold              +0.781 (+0.310 to +1.425)     +0.317 (+0.123 to +0.504)
``s_axis_tready`` output       -0.465 (-0.587 to -0.327)     -0.191 (-0.236 to -0.142)
East outputs, latest output    +0.173 (-0.287 to +0.435)     +0.150 (-0.116 to +0.191)
East outputs, earliest output  +0.246 (-0.309 to +0.414)     +0.141 (-0.129 to +0.181)
``rst_n`` setup                +2.469                        +1.040
``rst_n`` hold                 -2.339                        -0.994
Scan inputs, setup             -0.150 (-0.516 to -0.129)     -0.129 (-0.181 to -0.106)
=============================  ============================  ============================

The causes:

- West inputs. Revision C's layout repaired their hold against an earliest arrival of -0.25 ns, which put about 1 ns of delay behind their buffers. Revision D repairs against the specification's 0 ns, so each input asks for less setup and more hold. The largest setup move is ``s_axis_tdata[2]`` (1.512 to -0.055 ns at the slow corner), and the largest hold move ``s_axis_tdata[8]`` (0.356 to 1.781 ns). Time your DMA's hold against revision D's model.
- ``s_axis_tready``. The ready path from ``rst_n`` has an input buffer of its own, its cells sit between the two pins, and repair leaves it alone, where revision C's carried five hold buffers. Its delay falls by up to 0.587 ns.
- ``rst_n``. The input buffer that revision C shared between the ready path and the synchronizer now feeds the synchronizer alone, and hold repair put five delay cells (3.2 ns at the slow corner) on that net for the synchronizer's removal check. ``rst_n`` must therefore arrive 1.479 ns before the clock at the slow corner, within the 4.0 ns budget, and may change 0.778 ns before it. The cells come from the layout's constraint, not from the synchronizer's clock, which arrives within 0.06 ns of the mean of all registers. The layout gave ``rst_n`` the fast corner's mean arrival (1.010 ns) as its earliest arrival at both corners, so at the slow corner its removal read -1.153 ns without the cells where sign-off reads -0.009 ns, and revision E corrects that constraint.
- East outputs. The port registers' clock arrives on average 0.129 ns later at the slow corner than in revision C on the routed layouts (``make d-port-clock``, at most 0.197 ns later), and placement moved some output registers further from their pins, up to +0.435 ns on ``m_rec_data[44]``.

Scan chains
~~~~~~~~~~~

The chains keep their ports and their stitching by location. Revision D has 23 more scan flip-flops than revision C: 27 for the record count and both regions' counts in the search unit and 4 for the FFT's mode decodes, less the 8 of window 1's upper bound, which nothing reads once the counts are stored, so synthesis leaves them out.

=========================  ===========================  ===========================
Figure                     3.0                          4.0
=========================  ===========================  ===========================
Chains                     8                            8
Flip-flops per chain       650 or 651                   653 or 654
Scan flip-flops            5,202                        5,225
=========================  ===========================  ===========================

Generate the chip's scan patterns again from the 4.0 netlist.

Revision E
----------

Revision E (level ``bragg_e``) is revision D, cycle for cycle and at the same 8.87784 ns clock, in a die of 2,370.72 x 1,258.74 um, which keeps revision D's width and has 15% less area (specification, Revision E). It is not a drop-in for revision D. The outline and every pin's place change, so you place the block again in the chip's floorplan and re-close the items of this section. The pins keep their names, edges, layer and order, the TopMetal1 straps keep their x positions, and every port carries revision D's values in the same cycles, so your verification of the chip's traffic stands. The port budgets are revision D's.

The figures in this section are from the record build of commit b4fc721.

Outline and pins of 5.0
~~~~~~~~~~~~~~~~~~~~~~~

The die is 2,370.72 x 1,258.74 um (333 rows of 3.78 um), with its origin at the lower left corner. The core runs from (12.00, 11.34) to (2,358.72, 1,247.40) um, with revision D's margins. The 184 signal pins stay 1 x 0.2 um shapes on Metal3 at the die edge. The table gives the span of each pin class along its edge:

===========================================  =====  ======  =====================  =====================
Pins                                         Count  Edge    Revision E, y (um)     Revision D, y (um)
===========================================  =====  ======  =====================  =====================
``clk``                                      1      West    677.04                 742.98
``rst_n``                                    1      West    679.14                 746.34
``s_axis_tready``, ``tlast``, ``tvalid``     3      West    681.24 to 685.44       749.70 to 756.42
``s_axis_tdata``                             96     West    687.12 to 878.64       759.78 to 1,086.12
``test_mode``, ``scan_en``                   2      West    880.74 to 882.42       1,089.48 to 1,092.84
``scan_in``                                  8      West    884.52 to 898.80       1,096.20 to 1,120.14
``scan_out``                                 8      East    215.88 to 239.82       216.72 to 246.54
``m_rec_valid``, ``m_rec_data``              65     East    243.18 to 460.32       250.74 to 523.74
===========================================  =====  ======  =====================  =====================

The west pins lie beside band A and the east pins beside band B, in revision D's order. Every pin moved, the west pins by 65.94 to 221.34 um and the east pins by 0.84 to 63.42 um, all of them south. Read each pin's place from the abstract ``bragg.lef`` or from ``pin_order.csv`` of the 5.0 views. ``make handoff-e-compare`` prints every pin's place in both revisions and its move.

Power of 5.0
~~~~~~~~~~~~

The supply pins are the TopMetal1 straps at revision D's x positions: 31 ``VDD`` and 31 ``VSS`` straps, 3.6 um wide at a pitch of 75.6 um for each rail, ``VDD`` from x = 33.2 to 2,301.2 um and ``VSS`` from x = 25.6 to 2,293.6 um (centres). They run from y = 11.12 to 1,247.62 um, except that some ``VDD`` straps reach up to 1,248.03 um and some ``VSS`` straps down to 10.71 um. Read them from the abstract or from the routed DEF, or derive them from ``flow/grid.tcl``.

Sign-off's static IR drop of revision E assumes the chip's TopMetal2 straps horizontal, as for revision D, at a pitch of 100 um for each rail. ``signoff/bragg_e.feeds.toml`` is generated from the grid and the outline (``make e-power-feeds``). It holds 12 rows of 31 feed points for each rail, ``VDD`` at y = 50 to 1,150 um and ``VSS`` at y = 100 to 1,200 um. Where your straps lie elsewhere, the block's drop differs from the README's figure.

Views of 5.0
~~~~~~~~~~~~

``make handoff-e`` writes revision E's views as revision D's, on the cell Liberty 0.1.4 and the updated rules, timed at 8.87784 ns, under ``build/bragg_e/handoff``, and runs the pin access trial on the new abstract. ``make handoff-e-compare`` compares them with revision D's views of release 4.0. Pin names, directions, edges and order, the straps' places and the gate area of ``clk`` (at least 1.9344 um², the inverter root) must hold, while pin places and arcs may move. Every arc that moves more than 0.1 ns must stand in ``signoff/bragg_e.interface.csv`` with both figures. That list is generated by ``make handoff-e-interface`` and holds all 2,184 arcs (728 at each corner).

Interface timing
~~~~~~~~~~~~~~~~

939 arcs move beyond 0.1 ns against revision D's models in release 5.0's layout: 409 at the slow corner, 302 at the typical and 228 at the fast one; in the layout of the reset mends ``signoff/bragg_e.interface.csv`` lists 1,181 of 2,094 beyond 0.1 ns, against revision D's layout of the reset mends. In release 5.0's layout the clock insertion on ``clk`` stays within 0.025 ns of revision D's at every corner. The layout of the reset mends builds its tree from revision F's cells, inverters and buffers up to ``sg13g2_buf_2``, for the energy goal: its latest insertion at slow is 0.175 ns later than revision D's (2.634 against 2.459 ns) and its earliest 0.078 ns earlier (1.074 against 1.152 ns). The moves by pin class (ns, revision E less revision D, median and range of the arcs beyond 0.1 ns):

=============================  ============================  ============================
Arcs                           Slow                          Fast
=============================  ============================  ============================
West inputs, setup             +0.189 (-0.736 to +1.210)     +0.149 (-0.245 to +0.436)
West inputs, hold              -0.159 (-0.593 to +0.560)     -0.130 (-0.182 to +0.128)
``s_axis_tready`` output       -0.108 (-0.110 to -0.106)     none (largest -0.058)
``rst_n`` setup                -2.486                        -1.018
``rst_n`` hold                 +2.264                        +0.917
East outputs, latest output    -0.155 (-0.480 to +0.137)     -0.114 (-0.240 to -0.101)
East outputs, earliest output  -0.158 (-0.485 to +0.144)     -0.118 (-0.240 to -0.101)
Scan inputs, setup             -0.224 (-0.331 to -0.156)     none (largest -0.080)
Scan inputs, hold              +0.204 (+0.103 to +0.301)     none (largest +0.066)
Scan outputs, latest output    -0.373 (-0.862 to -0.143)     -0.182 (-0.280 to -0.109)
Scan outputs, earliest output  -0.206 (-0.868 to +0.176)     -0.162 (-0.287 to -0.107)
=============================  ============================  ============================

The reset arcs in the timing models (ns):

=========================  ============  ============  ============
Arc                        Slow          Typical       Fast
=========================  ============  ============  ============
Setup of ``rst_n``, D      1.479         0.933         0.664
Setup of ``rst_n``, E      -1.007        -0.599        -0.354
Hold of ``rst_n``, D       -0.778        -0.485        -0.353
Hold of ``rst_n``, E       1.486         0.906         0.564
=========================  ============  ============  ============

The causes:

- West inputs. The pins moved south with the shorter band A, and the ingest is held in a region from x = 32 to 900 um and y = 567.00 to 900.94 um, from the middle of the middle row to the north row's halo. Its port registers therefore stand in other places against their pins and input buffers, nearer for some inputs and further for others. The largest setup move is ``s_axis_tdata[51]`` (-0.977 to 0.233 ns at the slow corner), and the largest hold move ``s_axis_tdata[16]`` (1.739 to 1.146 ns). Time your DMA against revision E's model.
- ``s_axis_tready``. The ready path from ``rst_n`` is laid out as in revision D, with its own input buffer and its cells at the west edge between the two pins (y = 679.04 to 681.34 um). It moves by at most 0.110 ns.
- ``rst_n``. Revision E's layout constraints leave the earliest arrival of ``rst_n`` at the reference register, as sign-off times it, and place the synchronizer beside the pin (at y = 680.19 um). Hold repair no longer lays delay cells for a removal miss that sign-off does not see, and one delay cell (``sg13g2_dlygate4sd3_1``) and one buffer remain between the input buffer and each synchronizer stage. ``rst_n`` may now change 1.007 ns after the clock at the slow corner and must stay 1.486 ns after it, so time the hold of your reset synchronizer's output against revision E's model.
- East outputs. The port registers' clock arrives on average 0.059 ns earlier at the slow corner than in revision D on the routed layouts (``make e-port-clock``), and the 65 record registers' clock 0.015 ns later, so the clock accounts for little of the move. The record registers are placed nearer their pins. The largest move is ``m_rec_data[44]`` (3.554 to 3.074 ns latest at the slow corner), whose register now stands about 90 um from its pin, against about 117 um in revision D.
- Scan inputs. The ``scan_in`` pins moved 212 to 221 um south, and each chain starts at the register that stitching by location puts first. Setup falls by up to 0.331 ns and hold rises by up to 0.301 ns (``scan_in[6]``), within 0.1 ns at the fast corner.
- Scan outputs. Each chain ends at the register that stitching by location puts last in the new placement. The largest move is ``scan_out[1]`` (4.242 to 3.380 ns latest at the slow corner).

Scan chains
~~~~~~~~~~~

The chains keep their ports and their stitching by location, and revision E has revision D's scan flip-flops, counted from ``scan_in[i]`` to ``scan_out[i]`` in the routed netlist:

=========================  ===========================  ===========================
Figure                     4.0                          5.0
=========================  ===========================  ===========================
Chains                     8                            8
Flip-flops per chain       653 or 654                   653 or 654
Scan flip-flops            5,225                        5,225
=========================  ===========================  ===========================

The chain lengths are unchanged, but the order of the flip-flops follows the new placement, so generate the chip's scan patterns again from the 5.0 netlist.

Revision F
----------

Revision F (level ``bragg_f``) is revision E with spare cells and thinner grid stacks, a drop-in for revision E (specification, Revision F). The die, every pin's place, the pin order, the TopMetal1 straps, the feed points (``signoff/bragg_e.feeds.toml``) and the 1.9344 um² of gate on ``clk`` are revision E's, and every port carries revision E's values in the same cycles. You put revision F in revision E's place and re-close the interface arcs that moved, which ``signoff/bragg_f.interface.csv`` lists with both figures (1,852 of 2,184 beyond 0.1 ns in release 6.0's layout; 684 of 2,094 against revision E's layout of the reset mends, whose models have no arc to the scan outputs and whose tree takes revision F's cells). Revision F's clock tree is built from inverters and small buffers for its energy goal, and reaches the registers later: the slow model's insertion runs from 1.314 to 2.782 ns against revision E's 1.195 to 2.458 ns. So every east output leaves later, by 0.21 to 0.84 ns at slow (+0.839 ns on ``m_rec_data[20]``), the west inputs need less setup and more hold (-0.900 ns on the setup of ``s_axis_tdata[50]``, +0.595 ns on the hold of ``s_axis_tdata[20]``), and ``scan_out[1]`` leaves 2.279 ns later in shift mode (runs record "Revision F drop-in").

The block holds 80 clusters of spare cells, one about every 147 um in x and two or more in each band, for later changes in metal and vias alone. Each holds two inverters, a NAND, a NOR, an AND, an OR, an AOI, an OAI, a multiplexer, an XOR, two buffers, two reset flip-flops behind a clock gate of their own and four tie cells. Their inputs are tied and their outputs open, and they draw leakage only, apart from the clock gates' clock pins. The spares are in the netlist and the GDS like any cell, and the hand-off netlist names them ``spare_*``. Static IR drop rises with the thinner stacks but stays well within the block's share of the limit (Power).

Metal revision 2
----------------

Metal revision 2 (level ``bragg_f_eco``) is revision F changed in metal and vias alone: ERRORS (0x10) clears when it is read, and ID bits [15:8] read 2, so software can tell the two apart (interface, Metal revision 2). Software that reads ERRORS to sum errors over time must add the values that it reads, because each read starts the count again. Every other register, packet and record is revision F's, and a read of any other address changes nothing.

The base layers, the clock tree, the ports, the pins, the pin order and the outline are revision F's, so the chip's placement and floorplan stand. The masks that change are Metal2 to Metal4 and Via1 to Via3; Metal1, Via4, Metal5, TopVia1, TopMetal1 and every base layer are unchanged (``make metal-masks``; runs record "Metal revision 2 mapping and route"). The views are written as for revision F (``make handoff-metal``, into ``build/bragg_f_eco/handoff``), with the ECO script and the RTL patch beside them.

Revision G
----------

Revision G (level ``bragg_g``) holds the two pattern tables in one 1024x64 macro and is a drop-in for revision F (specification, Revision G). The die, every pin's place, the pin order, the TopMetal1 straps, the feed points (``signoff/bragg_e.feeds.toml``) and the 1.9344 um² of gate on ``clk`` are revision F's (``make handoff-g-compare``). The block holds eight macros instead of nine: PAT (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) stands alone in the south row at PAT0's old x, in MX, and the south row's other 1,562 um hold standard cells. It carries 82 clusters of spare cells of revision F's mix.

Software sees metal revision 2's registers, in which ERRORS (0x10) clears when it is read, with ID bits [15:8] reading 3 (interface, Revision G). With two solvers ID reads 0x4252_0302. Every packet, record and record time is metal revision 2's, and table loads keep their behaviour at every start address and length.

You put revision G in revision F's place and re-close the interface arcs that moved, which ``signoff/bragg_g.interface.csv`` lists with both figures (804 of 2,094 beyond 0.1 ns in the layout of the reset mends, whose models have no arc to the scan outputs, held low in functional mode). Revision G keeps revision F's tree rules, but band B now fills the south row's east part, so the tree's sinks lie further east and its trunk runs further before it branches. The registers' clock arrives 0.145 ns later on average at slow than in revision F. The table gives the largest move of each class and its cause in release 7.0's layout (1,372 of 2,184 arcs beyond 0.1 ns), from the final layouts timed with each revision's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Class
     - Largest move, slow
     - Cause
   * - East outputs, latest
     - +0.664 ns, ``m_rec_data[63]``
     - Clock +0.100 ns and data +0.565 ns. The hold repair after global routing left delay cells on 62 of the 65 output paths (23 in revision F), measured against a later reference register. The output registers' mean clock is 0.127 ns later.
   * - West inputs, setup
     - -0.589 ns, ``s_axis_tdata[66]``
     - A shorter logic cone in the register file, which is synthesized again with the read clear. The clock moved -0.026 ns.
   * - West inputs, hold
     - +0.434 ns, ``s_axis_tdata[10]``
     - The shortest path ends at another register with a faster cone.
   * - Scan inputs, setup
     - -0.521 ns, ``scan_in[7]``
     - Chain 7 is stitched again on revision G's placement and starts at a nearer register.
   * - Scan outputs, latest
     - -1.084 ns, ``scan_out[1]``
     - Chain 1 now ends beside the east edge, 608 um from its pin against 1,238 um.
   * - ``rst_n``
     - -0.116 ns setup, +0.134 ns hold
     - The synchronizer is no longer the tree's latest sink and took less hold padding.
   * - ``clk`` insertion
     - +0.159 ns latest, typical corner
     - The deeper tree that reaches the sinks further east.

The views are written as for revision F (``make handoff-g``, into ``build/bragg_g/handoff``).

Checks
------

Each view is checked against the netlist and the layout before the target goes on:

==============  ==========================================================================================
View            Check
==============  ==========================================================================================
Every view      It exists and is not empty
GDS             It begins with a GDS header, holds a structure ``bragg`` and equals the flow's GDS
Netlist         Module ``bragg`` has ports and instances
LEF             Its size is the die's. Its signal pins are the netlist's ports and the DEF's pins, each with
                the DEF's direction, layer and shape, touching exactly one edge. Each supply pin shape covers
                a strap of the DEF, and every strap of the DEF on the pins' layer lies under one
Liberty         The corner's nominal voltage and temperature, pins equal to the netlist's ports, a clock pin,
                setup and hold against ``clk`` on every input that no case analysis holds, a delay from
                ``clk`` on every output, and every setup, hold, delay and insertion value within the margin
                below of the block's own timing at that corner
SPEF            Its capacitance unit is the corner's, it has as many nets as the DEF routes, and it names every
                netlist net with a load
SDC             It reads no other file, creates a clock on a port, sets minimum and maximum delays on every
                other port that no case analysis holds, and reads back into the netlist without a warning
Pin order       Every signal pin lies on one edge, once, and the pins equal the netlist's ports
ECO scripts     Every file of ``eco/`` is there and unchanged, the Tcl scripts are complete and the Python parses
==============  ==========================================================================================

The block's own timing comes from a session of the same kind as the model's, with the same corner, constraints and parasitics loaded. It sets every port's delay and the clock uncertainty to zero, so that its slacks become setup and hold times at the pins, and it removes the derates for the delay arcs. A check that cannot read its input fails as well.

Model margin
~~~~~~~~~~~~

A model value can differ from the block's timing for four reasons, and the check allows for each.

1. Printing. Both sides print five decimals of a nanosecond, which adds at most 0.01 ps.
2. Table interpolation. Every port is timed at zero slew, which is the first index of every table, so setup and hold are read at a table point. Delays are interpolated in load between the pin's own capacitance and the next index (0.36 pF at the slow corner). Linear interpolation at x between x0 and x1 is off by at most (x - x0)(x1 - x)/2 times the curvature, and the check takes the curvature from three neighbouring table points. It fails if that bound exceeds the margin. The largest bound in these runs was 0.63 ps.
3. Slews of the other inputs. The model writer characterizes one input at a time and holds every other data input at the last index of its slew tables, about 2.506 ns, close to the cell library's ``default_max_transition`` of 2.5074 ns, which the block's timing takes. On the worst input the setup moves by 7 ps for each ns of the other inputs' slew, so the two differ by less than 0.02 ps. Where another input's cone joins the path at a shared gate, the late slew there grows, and the setup with it. The early analysis keeps the smaller slew, so hold does not move. The port timing therefore times each input twice, once with every input at zero slew and once with every other data input at ``default_max_transition``, and the check accepts a setup or hold between the two values.
4. Early and late delays. The writer gives each delay arc an early and a late table, up to 3.9 ps apart at the slow corner, where the block's timing without derates has one arrival. Their spread comes from the slews that the writer computes on the clock tree. Holding every clock tree input pin and register clock pin at the block's own slews in the model's session removes it, but the source inside the writer was not found.

The first two give a margin of 1 ps on both sides. Setup and hold get no more than that beyond the range of the third, so a model that is off by more than 1 ps on either side fails. Delays get 10 ps more on the pessimistic side (a later latest or an earlier earliest output, ``HANDOFF_ALLOWANCE_NS``) and 2 ps more on the optimistic side (``HANDOFF_DELAY_ALLOWANCE_NS``). Both are bounds on what was seen, not derivations. The pessimistic side covers the fourth reason, 4.08 ps at most in these runs (latest rise of ``s_axis_tready`` on ``bragg_eco`` at the slow corner). The optimistic side covers interpolation on outputs whose delay bends more near zero load than the table's three points show. The latest rise of ``m_rec_data[11]`` on ``bragg`` at the slow corner is 2.82839 ns at zero load in both the block's timing and the model, and the block gives 2.85446 ns at your 10 fF where the model's straight line to 0.36 pF gives 2.85303 ns, 1.4 ps lower. The curvature of the block's delay between 0 and 20 fF (6.5 ns/pF^2) is nine times that of the model's table points, so the check's own bound (0.51 ps there) does not cover it.

The table gives the largest difference outside the accepted range at each corner, in ps, from ``make handoff`` on ``bragg`` (revision 0.1.3) and ``make handoff-eco`` on the ECO database of release 1.1 (revision 0.1.4). Before is the previous check on the same views, which took the second setup value with each register data pin at the worse of its rising and falling slew and allowed 10 ps more on every pessimistic side. After is this check. The worst setup lies up to 11.7 ps (``bragg``) and 17.2 ps (``bragg_eco``) above the zero-slew timing and within 0.9 ps of the timing with the other inputs loaded.

=============  =========  =========================  ==========================
Database       Corner     Before (a setup)           After (a delay)
=============  =========  =========================  ==========================
``bragg``      Slow       4.80                       3.54
``bragg``      Typical    4.76                       1.16
``bragg``      Fast       4.79                       0.86
``bragg_eco``  Slow       8.52                       4.08
``bragg_eco``  Typical    8.22                       1.29
``bragg_eco``  Fast       7.00                       0.81
=============  =========  =========================  ==========================

On the ECO database closed with 0.1.4 (release 1.2) the check gave 4.08, 1.29 and 0.80 ps at the slow, typical and fast corners, each on a delay. The runs record "Hand-off model margin" gives the experiments.

Bad views
~~~~~~~~~

``make handoff-test``, which ``make test`` and continuous integration run, shows each check refusing a bad view from ``tests/cases/handoff``:

====================================================  ===============================================================================
Bad view                                              Check's message
====================================================  ===============================================================================
LEF without the pin ``rst_n``                         1 of 6 ports has no LEF pin (rst_n)
LEF with ``data_out[0]`` 1 um above its place         pin data_out[0] differs from the layout: Metal3 (39 9) (40 9.2) in the abstract
                                                      where the layout has Metal3 (39 8) (40 8.2)
Liberty without the hold arc of ``data_in[1]``        input data_in[1] has no hold arc against clk
Liberty whose setup of ``data_in[0]`` is 50 ps late   setup of data_in[0] (rise) from clk is 0.30000 ns in the model and 0.25000 to
                                                      0.25200 ns in the block's timing, outside 0.24900 to 0.26300 ns
Liberty without a clock pin, or of another corner     no pin is a clock; nominal voltage 1.08 is not that of fast_1p32V_m40C
SPEF with unit 1 pF given as the slow corner's        its capacitance unit is 1.0 pF, not the corner's 1.12 pF
SPEF without a loaded net, or with no layout to read  1 net with a load is missing (n1); cannot check
SDC that loads an output the netlist lacks            read back into the netlist, it gives 1 complaint: [WARNING STA-0366] port
                                                      'data_out[2]' not found.
SDC without a minimum output delay                    1 port has no set_output_delay -min (data_out[1])
ECO scripts without ``whatif.tcl``                    1 script of eco is missing (whatif.tcl)
====================================================  ===============================================================================

It also refuses a pin order with a pin off the edges, a file that is no GDS and a netlist without instances, and passes the good abstract, model, parasitics and constraints of the same case. ``make handoff-test-views`` shows the LEF check refusing the built abstract with ``s_axis_tvalid`` cut out.

Estimates
---------

These figures rest on assumptions rather than on the chip:

- The IR drop assumes the feed points of the Power section. Other TopMetal2 straps give another drop.
- The fast model uses the SRAMs' fast views at -55 C, not -40 C. No SRAM view of this kit is typical-only, and the SRAMs' timing comes from their Liberty, not from a layout of their cells.
- The port budgets and insertion delays above assume zero slew at every pin and 10 fF on every output. Your own slews and loads move them along the models' tables.

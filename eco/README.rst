Late kit update
===============

These scripts take the foundry's late release into the block. They derive the banned cell list, the placement-stage RC and the extraction rules from the installed kit, time a routed database with them, and apply the update by ECO on the frozen routed database. The figures and their derivation are in the document "Late kit update".

========================  ==============================================================================
File                      Contents
========================  ==============================================================================
``kit_update.py``         Reads the kit and writes the updated views under ``build/eco/kit``
``cell_liberty.py``       Checks the revision of the PDK's cell Liberty and links it into ``build/eco/kit/lib``
``whatif.tcl``            Times a routed DEF with the kit's and the updated rules (OpenROAD)
``eco.tcl``               Replaces the banned cells on the frozen routed database, then repairs timing on the PDK's cell Liberty, and routes each change
``eco_count.py``          Counts banned instances and changed cells against the 5% budget
``eco.mk``                Make targets below
``liberty_whatif.tcl``    Times a signed-off database with either release of the cell Liberty (OpenROAD)
``liberty.mk``            Make targets of the Liberty what-if (integration notes, Liberty revisions)
``scan/``                 The functional ECO ``bragg_scan``, below
========================  ==============================================================================

=====================  ===============================================================================
Target                 Effect
=====================  ===============================================================================
``eco-kit``            Runs ``kit_update.py`` and prints each layer's share and scale, then ``eco-cells``
``eco-cells``          Runs ``cell_liberty.py`` on every call
``eco-cells-test``     Shows ``cell_liberty.py``, ``eco.tcl`` and ``whatif.tcl`` refusing the platform's cell Liberty of revision 0.1.3
``eco-whatif``         Runs ``whatif.tcl`` on ``ECO_DEF`` and ``ECO_SDC`` with both sets of rules
``eco-test``           Shows ``kit_update.py`` refusing the malformed rules in ``tests/cases/eco_rules``
``eco-whatif-test``    Shows ``whatif.tcl`` refusing updated rules that add no capacitance
``eco-run``            Runs the two stages of ``eco.tcl`` in the router on the frozen database, under ``build/eco/run``, with an extraction of the split database between them
``eco-final``          Merges the GDS, writes ``build/eco/final/bragg.{def,v,gds,png}`` and runs ``eco-count``
``eco-count``          Runs ``eco_count.py`` on the ECO's DEF against the frozen DEF and the split DEF
``eco-count-test``     Shows ``eco_count.py`` refusing banned cells, too many changes and the frozen design
=====================  ===============================================================================

The ECO is signed off with ``signoff run signoff/bragg_eco.toml``, after ``make eco-kit eco-final``. ``eco-run`` only reads ``build/flow``, so the frozen database must have been built first with ``make flow-final``.

The targets are defined in ``eco.mk``. Without the top Makefile, run them as ``make -f eco/eco.mk TARGET``.

Bearing scan revision
---------------------

The functional ECO ``bragg_scan`` revises the solver's two-source scan (solver section of the specification, Revision of the two-source scan). It uses revision B's solver and scan modules in ``rtl/revision_b/``, the model's revision B and the cases in ``tests/cases/revision_b/``, so the revision has one source and the released sources and databases stay as they are. The ECO stopped at its size gate before any layout work (runs record "Bearing scan revision").

=====================  ===============================================================================
Target                 Effect
=====================  ===============================================================================
``scan-bearing``       Compares revision B's bearings with a double-precision MUSIC (``bearing-b``)
``scan-unit``          Runs the solver unit testbench on revision B's RTL (``unit-solver-b``)
``scan-rtl``           Runs sign-off's bench, coverage and mutant checks on the revised design
``scan-synth``         Synthesizes the revised design into ``build/scan/synth``
``scan-size``          Compares it with the released synthesis against 5% of the start database
``scan-size-test``     Shows ``scan/size_gate.py`` refusing a change over its budget
=====================  ===============================================================================

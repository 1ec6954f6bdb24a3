Late kit update
===============

These scripts take the foundry's late release into the block. They derive the banned cell list, the placement-stage RC and the extraction rules from the installed kit, and they time a routed database with them. The figures and their derivation are in the document "Late kit update".

==================  ==========================================================================
File                Contents
==================  ==========================================================================
``kit_update.py``   Reads the kit and writes the updated views under ``build/eco/kit``
``whatif.tcl``      Times a routed DEF with the kit's and the updated rules (OpenROAD)
``eco.mk``          Make targets below
==================  ==========================================================================

=====================  ===============================================================================
Target                 Effect
=====================  ===============================================================================
``eco-kit``            Runs ``kit_update.py`` and prints each layer's share and scale
``eco-whatif``         Runs ``whatif.tcl`` on ``ECO_DEF`` and ``ECO_SDC`` with both sets of rules
``eco-test``           Shows ``kit_update.py`` refusing the malformed rules in ``tests/cases/eco_rules``
``eco-whatif-test``    Shows ``whatif.tcl`` refusing updated rules that add no capacitance
=====================  ===============================================================================

The targets are defined in ``eco.mk``. Without the top Makefile, run them as ``make -f eco/eco.mk TARGET``.

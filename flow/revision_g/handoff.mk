# Hand-off views of revision G

# Layout and folders
HANDOFF_G_ROOT     ?= $(G_ROOT)
HANDOFF_G_DEF      ?= $(G_FLOW_FINAL)/bragg.def
HANDOFF_G_OUT      ?= $(HANDOFF_G_ROOT)/handoff
HANDOFF_G_WORK     ?= $(HANDOFF_G_ROOT)/handoffwork
HANDOFF_G_THREADS  ?= 3

# Views on the updated kit with revision G's macros, timed at revision D's period
HANDOFF_G_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-g handoff-g-compare handoff-g-interface

# Write and check every view, then try the pin access of the abstract
handoff-g: eco-kit
	@test -f $(HANDOFF_G_DEF) || { echo "handoff-g: no routed DEF $(HANDOFF_G_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_G_DEF) HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) HANDOFF_SDC_func=$(G_FUNC_SDC) \
		HANDOFF_MACROS="$(G_MACROS)" MACROS="$(G_MACROS)" \
		HANDOFF_OUT=$(HANDOFF_G_OUT) HANDOFF_WORK=$(HANDOFF_G_WORK) HANDOFF_VIEWS="$(HANDOFF_G_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_G_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_G_THREADS)

# Compare revision G's views with revision F's
# Revision G is a drop-in for revision F. Pin names, places, edges and
# order, the straps' places and the clock pin's gate area must hold. Every
# arc that moves more than 0.1 ns must stand in the committed interface list
# with both figures.
HANDOFF_G_RELEASE    ?= $(HANDOFF_F_OUT)
HANDOFF_G_INTERFACE  ?= $(CURDIR)/signoff/bragg_g.interface.csv
HANDOFF_G_NAMES       = --old-name "revision F (release 6.0)" --new-name "revision G"
INTERFACE_COMPARE_G   = python3 $(CURDIR)/scripts/interface_compare.py --clock-gate 1.9344 \
	--through "make handoff-g-interface"

handoff-g-compare:
	$(PINS_KEPT) $(HANDOFF_G_RELEASE) $(HANDOFF_G_OUT) $(HANDOFF_G_NAMES)
	$(INTERFACE_COMPARE_G) $(HANDOFF_G_RELEASE) $(HANDOFF_G_OUT) $(HANDOFF_G_NAMES) --list $(HANDOFF_G_INTERFACE)

# Write the interface list from revision G's and revision F's views
handoff-g-interface:
	$(INTERFACE_COMPARE_G) $(HANDOFF_G_RELEASE) $(HANDOFF_G_OUT) $(HANDOFF_G_NAMES) --write $(HANDOFF_G_INTERFACE)

# Hand-off views of revision D

# Layout and folders
HANDOFF_D_ROOT     ?= $(CURDIR)/build/bragg_d
HANDOFF_D_DEF      ?= $(HANDOFF_D_ROOT)/flow/final/bragg.def
HANDOFF_D_OUT      ?= $(HANDOFF_D_ROOT)/handoff
HANDOFF_D_WORK     ?= $(HANDOFF_D_ROOT)/handoffwork
HANDOFF_D_THREADS  ?= 3

# Views on the updated kit, timed at revision D's period
HANDOFF_D_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-d handoff-d-compare handoff-d-reclosure

# Write and check every view, then try the pin access of the abstract
handoff-d: eco-kit
	@test -f $(HANDOFF_D_DEF) || { echo "handoff-d: no routed DEF $(HANDOFF_D_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_D_DEF) HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) HANDOFF_SDC_func=$(CURDIR)/constraints/revision_d/func.sdc \
		HANDOFF_OUT=$(HANDOFF_D_OUT) HANDOFF_WORK=$(HANDOFF_D_WORK) HANDOFF_VIEWS="$(HANDOFF_D_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_D_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_D_THREADS)

# Compare revision D's views with revision C's
# Pins, pin order and every pin's gate area must be kept, the clock pin's
# at release 1.2's 1.9344 um2 or more. A timing arc that moves more than
# 0.1 ns must be a chip re-closure item with both figures.
HANDOFF_D_RELEASE   ?= $(HANDOFF_C_OUT)
HANDOFF_D_RECLOSURE ?= $(CURDIR)/signoff/bragg_d.reclosure.csv

handoff-d-compare:
	@mkdir -p $(HANDOFF_D_WORK)
	$(HANDOFF_C_CLOCK_GATE) $(HANDOFF_D_OUT)/bragg.lef
	$(DROPIN_COMPARE) $(HANDOFF_D_RELEASE) $(HANDOFF_D_OUT) --reclosure $(HANDOFF_D_RECLOSURE) \
		--csv $(HANDOFF_D_WORK)/dropin.csv

# Write the re-closure list from the last comparison
# Run it only after a change that moves the interface on purpose, and read
# the comparison first: every arc that it lists becomes a chip item.
handoff-d-reclosure:
	python3 $(CURDIR)/scripts/reclosure_list.py $(HANDOFF_D_WORK)/dropin.csv --out $(HANDOFF_D_RECLOSURE) \
		--reason "112.64 MHz layout of revision D (integration notes, Revision D)"
	sed -i '2s/.*/# Chip re-closure items of revision D against the revision C (release 3.0) models/' $(HANDOFF_D_RECLOSURE)

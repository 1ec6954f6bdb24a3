# Hand-off views of revision C

# Layout and folders
HANDOFF_C_ROOT     ?= $(CURDIR)/build/bragg_c
HANDOFF_C_DEF      ?= $(HANDOFF_C_ROOT)/flow/final/bragg.def
HANDOFF_C_OUT      ?= $(HANDOFF_C_ROOT)/handoff
HANDOFF_C_WORK     ?= $(HANDOFF_C_ROOT)/handoffwork
HANDOFF_C_THREADS  ?= 3

# Views on the updated kit, as revision B's
HANDOFF_C_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-c handoff-c-compare handoff-c-reclosure handoff-c-gate-test

# Write and check every view, then try the pin access of the abstract
handoff-c: eco-kit
	@test -f $(HANDOFF_C_DEF) || { echo "handoff-c: no routed DEF $(HANDOFF_C_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_C_DEF) HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) \
		HANDOFF_OUT=$(HANDOFF_C_OUT) HANDOFF_WORK=$(HANDOFF_C_WORK) HANDOFF_VIEWS="$(HANDOFF_C_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_C_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_C_THREADS)

# Compare revision C's views with revision B's
# Pins, pin order and gate areas must be kept, and the clock pin must also
# reach release 1.2's gate area, which revision B's did not. A timing arc
# that moves more than 0.1 ns must be a chip re-closure item with both
# figures.
HANDOFF_C_RELEASE   ?= $(HANDOFF_B_OUT)
HANDOFF_C_RECLOSURE ?= $(CURDIR)/signoff/bragg_c.reclosure.csv
HANDOFF_C_CLOCK_GATE = python3 $(CURDIR)/scripts/pin_gate_floor.py --pin clk --min 1.9344

handoff-c-compare:
	@mkdir -p $(HANDOFF_C_WORK)
	$(HANDOFF_C_CLOCK_GATE) $(HANDOFF_C_OUT)/bragg.lef
	$(DROPIN_COMPARE) $(HANDOFF_C_RELEASE) $(HANDOFF_C_OUT) --reclosure $(HANDOFF_C_RECLOSURE) \
		--csv $(HANDOFF_C_WORK)/dropin.csv

# Show the gate area check refusing revision B's abstract and the two-flop case
handoff-c-gate-test:
	@mkdir -p $(HANDOFF_C_WORK)
	status=0; $(HANDOFF_C_CLOCK_GATE) $(HANDOFF_C_RELEASE)/bragg.lef > $(HANDOFF_C_WORK)/gate_b.log 2>&1 || status=$$?; \
		cat $(HANDOFF_C_WORK)/gate_b.log; test $$status -eq 1
	grep -q "FAIL clk has 1.4508 um2" $(HANDOFF_C_WORK)/gate_b.log
	status=0; $(HANDOFF_C_CLOCK_GATE) $(CURDIR)/tests/cases/dropin/revision/bragg.lef > $(HANDOFF_C_WORK)/gate_case.log 2>&1 \
		|| status=$$?; cat $(HANDOFF_C_WORK)/gate_case.log; test $$status -eq 1
	@echo "test: the clock pin's gate area check refused revision B's abstract and the two-flop block"

# Write the re-closure list from the last comparison
# Run it only after a change that moves the interface on purpose, and read
# the comparison first: every arc that it lists becomes a chip item.
handoff-c-reclosure:
	python3 $(CURDIR)/scripts/reclosure_list.py $(HANDOFF_C_WORK)/dropin.csv --out $(HANDOFF_C_RECLOSURE) \
		--reason "clock tree and layout of revision C (integration notes, Revision C)"
	sed -i '2s/.*/# Chip re-closure items of revision C against the revision B (release 2.0) models/' $(HANDOFF_C_RECLOSURE)

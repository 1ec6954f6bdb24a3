# Hand-off views of revision F

# Layout and folders
HANDOFF_F_ROOT     ?= $(CURDIR)/build/bragg_f
HANDOFF_F_DEF      ?= $(CURDIR)/build/bragg_f/flow/final/bragg.def
HANDOFF_F_OUT      ?= $(HANDOFF_F_ROOT)/handoff
HANDOFF_F_WORK     ?= $(HANDOFF_F_ROOT)/handoffwork
HANDOFF_F_THREADS  ?= 3

# Views on the updated kit, timed at revision D's period
HANDOFF_F_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-f handoff-f-compare handoff-f-interface

# Write and check every view, then try the pin access of the abstract
handoff-f: eco-kit
	@test -f $(HANDOFF_F_DEF) || { echo "handoff-f: no routed DEF $(HANDOFF_F_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_F_DEF) HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) HANDOFF_SDC_func=$(F_FUNC_SDC) \
		HANDOFF_OUT=$(HANDOFF_F_OUT) HANDOFF_WORK=$(HANDOFF_F_WORK) HANDOFF_VIEWS="$(HANDOFF_F_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_F_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_F_THREADS)

# Compare revision F's views with revision E's
# Revision F is a drop-in for revision E. Pin names, places, edges and
# order, the straps' places and the clock pin's gate area must hold. Every
# arc that moves more than 0.1 ns must stand in the committed interface list
# with both figures.
HANDOFF_F_RELEASE    ?= $(HANDOFF_E_OUT)
HANDOFF_F_INTERFACE  ?= $(CURDIR)/signoff/bragg_f.interface.csv
HANDOFF_F_NAMES       = --old-name "revision E (release 5.0)" --new-name "revision F"
INTERFACE_COMPARE_F   = python3 $(CURDIR)/scripts/interface_compare.py --clock-gate 1.9344 \
	--through "make handoff-f-interface"

PINS_KEPT = python3 $(CURDIR)/scripts/pins_kept.py

handoff-f-compare:
	$(PINS_KEPT) $(HANDOFF_F_RELEASE) $(HANDOFF_F_OUT) $(HANDOFF_F_NAMES)
	$(INTERFACE_COMPARE_F) $(HANDOFF_F_RELEASE) $(HANDOFF_F_OUT) $(HANDOFF_F_NAMES) --list $(HANDOFF_F_INTERFACE)

# Write the interface list from revision F's and revision E's views
# Read handoff-f-compare first: the integration notes give the largest move
# of each pin class and its cause from this list.
handoff-f-interface:
	$(INTERFACE_COMPARE_F) $(HANDOFF_F_RELEASE) $(HANDOFF_F_OUT) $(HANDOFF_F_NAMES) --write $(HANDOFF_F_INTERFACE)

# Show the pin check refusing a pin 1 um off its place
HANDOFF_F_CASE_WORK = $(HANDOFF_F_WORK)/cases
HANDOFF_F_CASE_NAMES = --old-name "two-flop release" --new-name "two-flop drop-in"

.PHONY: handoff-f-compare-test
handoff-f-compare-test:
	rm -rf $(HANDOFF_F_CASE_WORK) && mkdir -p $(HANDOFF_F_CASE_WORK)/moved_pin
	cp $(INTERFACE_CASES)/revision/* $(HANDOFF_F_CASE_WORK)/moved_pin/
	$(PINS_KEPT) $(INTERFACE_CASES)/release $(HANDOFF_F_CASE_WORK)/moved_pin $(HANDOFF_F_CASE_NAMES) | grep -x "pins_kept: PASS two-flop release against two-flop drop-in"
	cp $(INTERFACE_CASES)/moved_pin.lef $(HANDOFF_F_CASE_WORK)/moved_pin/bragg.lef
	status=0; $(PINS_KEPT) $(INTERFACE_CASES)/release $(HANDOFF_F_CASE_WORK)/moved_pin $(HANDOFF_F_CASE_NAMES) \
		> $(HANDOFF_F_CASE_WORK)/moved_pin.log 2>&1 || status=$$?; cat $(HANDOFF_F_CASE_WORK)/moved_pin.log; test $$status -eq 1
	grep -qxF "pins_kept: FAIL two-flop release against two-flop drop-in: pin data_out[0] moved +0.000, +1.000 um from two-flop release to two-flop drop-in" \
		$(HANDOFF_F_CASE_WORK)/moved_pin.log
	@echo "test: the pin check passed the unchanged views and refused a pin 1 um off its place"

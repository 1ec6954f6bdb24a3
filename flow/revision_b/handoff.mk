# Hand-off views of revision B

# Layout and folders
HANDOFF_B_ROOT     ?= $(CURDIR)/build/bragg_b
HANDOFF_B_DEF      ?= $(HANDOFF_B_ROOT)/flow/final/bragg.def
HANDOFF_B_OUT      ?= $(HANDOFF_B_ROOT)/handoff
HANDOFF_B_WORK     ?= $(HANDOFF_B_ROOT)/handoffwork
HANDOFF_B_THREADS  ?= 3

# Updated kit
# Revision B is timed on the PDK's cell Liberty 0.1.4 and extracted with the
# updated rules at every stage, so its views take both, as the ECO
# database's do.
HANDOFF_B_RULES     = $(ECO_RULES)
HANDOFF_B_CELLS     = $(ECO_CELL_LIBS)
HANDOFF_B_REVISION  = $(ECO_REVISION)

# Views
# Revision B is a layout of its own and no ECO, so it hands over no ECO scripts.
HANDOFF_B_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-b handoff-b-compare handoff-b-compare-test handoff-b-reclosure

# Write and check every view, then try the pin access of the abstract
handoff-b: eco-kit
	@test -f $(HANDOFF_B_DEF) || { echo "handoff-b: no routed DEF $(HANDOFF_B_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_B_DEF) HANDOFF_RULES=$(HANDOFF_B_RULES) \
		HANDOFF_CELLS=$(HANDOFF_B_CELLS) HANDOFF_REVISION=$(HANDOFF_B_REVISION) \
		HANDOFF_OUT=$(HANDOFF_B_OUT) HANDOFF_WORK=$(HANDOFF_B_WORK) HANDOFF_VIEWS="$(HANDOFF_B_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_B_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_B_THREADS)

# Compare revision B's views with those of release 1.2's ECO database
# Pins, pin order and gate areas must be kept. A timing arc that moves more
# than 0.1 ns must be a chip re-closure item with both figures.
HANDOFF_B_RELEASE   ?= $(HANDOFF_ECO_OUT)
HANDOFF_B_RECLOSURE ?= $(CURDIR)/signoff/bragg_b.reclosure.csv
DROPIN_COMPARE       = python3 $(CURDIR)/scripts/dropin_compare.py

handoff-b-compare:
	@mkdir -p $(HANDOFF_B_WORK)
	$(DROPIN_COMPARE) $(HANDOFF_B_RELEASE) $(HANDOFF_B_OUT) --reclosure $(HANDOFF_B_RECLOSURE) \
		--csv $(HANDOFF_B_WORK)/dropin.csv

# Show the comparison refusing bad views of the two-flop block
# Each case copies the good revision and replaces one view.
DROPIN_CASES = $(CURDIR)/tests/cases/dropin
DROPIN_WORK  = $(HANDOFF_B_WORK)/cases

define dropin_case
	rm -rf $(DROPIN_WORK)/$(1) && mkdir -p $(DROPIN_WORK)/$(1) && cp $(DROPIN_CASES)/revision/* $(DROPIN_WORK)/$(1)/
	$(if $(2),cp $(DROPIN_CASES)/$(2) $(DROPIN_WORK)/$(1)/$(3))
	status=0; $(DROPIN_COMPARE) $(DROPIN_CASES)/release $(DROPIN_WORK)/$(1) --reclosure $(DROPIN_CASES)/$(4) \
		--csv $(DROPIN_WORK)/$(1).csv > $(DROPIN_WORK)/$(1).log 2>&1 || status=$$?; \
		cat $(DROPIN_WORK)/$(1).log; test $$status -eq $(5)
	grep -qF "$(6)" $(DROPIN_WORK)/$(1).log
	@echo "test: the drop-in comparison $(7)"
endef

test: handoff-b-compare-test

handoff-b-compare-test:
	rm -rf $(DROPIN_WORK) && mkdir -p $(DROPIN_WORK)
	$(call dropin_case,good,,,reclosure.csv,0,PASS pins$(handoff_comma) pin order and gate areas kept,passed a revision with one listed hold arc)
	grep -qxF "fast_1p32V_m40C,data_in[1],hold,rise,clk,0.030,0.180,+0.150,yes" $(DROPIN_WORK)/good.csv
	@echo "test: the drop-in comparison wrote the listed hold arc to its CSV"
	$(call dropin_case,moved_pin,moved_pin.lef,bragg.lef,reclosure.csv,1,FAIL pin data_out[0] moved,refused a pin 1 um off its place)
	$(call dropin_case,gate_area,small_gate_area.lef,bragg.lef,reclosure.csv,1,FAIL pin data_in[1] has antenna gate area 0.1 um2,refused a smaller antenna gate area)
	$(call dropin_case,late_setup,late_setup.lib,bragg_slow_1p08V_125C.lib,reclosure.csv,1,setup of data_in[0] (rise) from clk moved +0.200 ns,refused a setup 0.2 ns later that is not listed)
	$(call dropin_case,other_figures,,,stale_reclosure.csv,1,hold of data_in[1] (rise) from clk moved +0.150 ns,refused a listed arc whose figures are not the measured ones)
	$(call dropin_case,pin_order,swapped_order.csv,pin_order.csv,reclosure.csv,1,FAIL pin order row 0,refused two swapped rows of pin order)
	rm -rf $(DROPIN_WORK)/truncated && mkdir -p $(DROPIN_WORK)/truncated && cp $(DROPIN_CASES)/revision/* $(DROPIN_WORK)/truncated/
	head -n 40 $(DROPIN_CASES)/revision/bragg_typ_1p20V_25C.lib > $(DROPIN_WORK)/truncated/bragg_typ_1p20V_25C.lib
	status=0; $(DROPIN_COMPARE) $(DROPIN_CASES)/release $(DROPIN_WORK)/truncated --reclosure $(DROPIN_CASES)/reclosure.csv \
		--csv $(DROPIN_WORK)/truncated.csv > $(DROPIN_WORK)/truncated.log 2>&1 || status=$$?; \
		cat $(DROPIN_WORK)/truncated.log; test $$status -eq 2
	grep -qF "groups are not closed" $(DROPIN_WORK)/truncated.log
	@echo "test: the drop-in comparison failed on a timing model that it cannot read"
	$(call dropin_case,bad_list,,,unreadable_reclosure.csv,2,cannot read,failed on a re-closure item that it cannot read)

# Write the re-closure list from the last comparison
# Run it only after a change that moves the interface on purpose, and read
# the comparison first: every arc that it lists becomes a chip item.
handoff-b-reclosure:
	python3 $(CURDIR)/scripts/reclosure_list.py $(HANDOFF_B_WORK)/dropin.csv --out $(HANDOFF_B_RECLOSURE) \
		--reason "clock tree and port registers of the new layout (integration notes, Revision B)"

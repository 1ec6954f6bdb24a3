# Hand-off views of revision E

# Layout and folders
HANDOFF_E_ROOT     ?= $(CURDIR)/build/bragg_e
HANDOFF_E_DEF      ?= $(CURDIR)/build/bragg_e/flow/final/bragg.def
HANDOFF_E_OUT      ?= $(HANDOFF_E_ROOT)/handoff
HANDOFF_E_WORK     ?= $(HANDOFF_E_ROOT)/handoffwork
HANDOFF_E_THREADS  ?= 3

# Views on the updated kit, timed at revision D's period
HANDOFF_E_VIEWS = $(filter-out eco_scripts,$(HANDOFF_VIEWS))

.PHONY: handoff-e handoff-e-compare handoff-e-interface handoff-e-compare-test

# Write and check every view, then try the pin access of the abstract
handoff-e: eco-kit
	@test -f $(HANDOFF_E_DEF) || { echo "handoff-e: no routed DEF $(HANDOFF_E_DEF)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_E_DEF) HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) HANDOFF_SDC_func=$(E_FUNC_SDC) \
		HANDOFF_OUT=$(HANDOFF_E_OUT) HANDOFF_WORK=$(HANDOFF_E_WORK) HANDOFF_VIEWS="$(HANDOFF_E_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_E_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_E_THREADS)

# Compare revision E's views with revision D's
# Revision E is no drop-in, so pin places and arcs may move. Pin names,
# edges and order, the straps' places and the clock pin's gate area must
# hold. Every arc that moves more than 0.1 ns must stand in the committed
# interface list with both figures.
HANDOFF_E_RELEASE    ?= $(HANDOFF_D_OUT)
HANDOFF_E_INTERFACE  ?= $(CURDIR)/signoff/bragg_e.interface.csv
HANDOFF_E_NAMES       = --old-name "revision D (release 4.0)" --new-name "revision E"
INTERFACE_COMPARE     = python3 $(CURDIR)/scripts/interface_compare.py --clock-gate 1.9344 \
	--through "make handoff-e-interface"

handoff-e-compare:
	$(INTERFACE_COMPARE) $(HANDOFF_E_RELEASE) $(HANDOFF_E_OUT) $(HANDOFF_E_NAMES) --list $(HANDOFF_E_INTERFACE)

# Write the interface list from revision E's and revision D's views
# Read handoff-e-compare first: the integration notes give the largest move
# of each pin class and its cause from this list.
handoff-e-interface:
	$(INTERFACE_COMPARE) $(HANDOFF_E_RELEASE) $(HANDOFF_E_OUT) $(HANDOFF_E_NAMES) --write $(HANDOFF_E_INTERFACE)

# Show the comparison refusing bad views of the two-flop block
# The cases' clock pin has 0.452 um2 of gate, which is its floor here but
# for the case of the clock gate.
INTERFACE_CASES = $(CURDIR)/tests/cases/dropin
INTERFACE_WORK  = $(HANDOFF_E_WORK)/cases
INTERFACE_CASE  = python3 $(CURDIR)/scripts/interface_compare.py --through "make handoff-e-compare-test" \
	--old-name "two-flop release" --new-name "two-flop derivative" $(INTERFACE_CASES)/release

define interface_case
	rm -rf $(INTERFACE_WORK)/$(1) && mkdir -p $(INTERFACE_WORK)/$(1) && cp $(INTERFACE_CASES)/revision/* $(INTERFACE_WORK)/$(1)/
	$(if $(2),cp $(INTERFACE_CASES)/$(2) $(INTERFACE_WORK)/$(1)/$(3))
	status=0; $(INTERFACE_CASE) $(INTERFACE_WORK)/$(1) --clock-gate $(4) $(5) > $(INTERFACE_WORK)/$(1).log 2>&1 || status=$$?; \
		cat $(INTERFACE_WORK)/$(1).log; test $$status -eq $(6)
	grep -qF "$(7)" $(INTERFACE_WORK)/$(1).log
	@echo "test: the interface comparison $(8)"
endef

handoff-e-compare-test:
	rm -rf $(INTERFACE_WORK) && mkdir -p $(INTERFACE_WORK)
	$(call interface_case,write,moved_pin.lef,bragg.lef,0.452,--write $(INTERFACE_WORK)/interface.csv,0,wrote 60 arcs of two-flop release against two-flop derivative,wrote the list of a derivative with a moved pin)
	grep -qxF "fast_1p32V_m40C,data_in[1],west inputs hold,hold,rise,clk,0.030,0.180,+0.150" $(INTERFACE_WORK)/interface.csv
	@echo "test: the interface list holds the moved hold arc with both figures"
	$(call interface_case,moved_pin,moved_pin.lef,bragg.lef,0.452,--list $(INTERFACE_WORK)/interface.csv,0,PASS two-flop release against two-flop derivative,passed a pin 1 um off its place with every moved arc listed)
	grep -qE "^ +5 data_out\[0\] +east +39.500 +8.100 +39.500 +9.100 +\+0.000 +\+1.000$$" $(INTERFACE_WORK)/moved_pin.log
	@echo "test: the interface comparison reported the pin's move"
	$(call interface_case,pin_order,swapped_order.csv,pin_order.csv,0.452,--list $(INTERFACE_WORK)/interface.csv,1,FAIL two-flop release against two-flop derivative: pin order row 0 is 'data_in[0]$(handoff_comma)INPUT$(handoff_comma)west' in two-flop derivative,refused two swapped rows of pin order)
	$(call interface_case,clock_gate,,,1.9344,--list $(INTERFACE_WORK)/interface.csv,1,FAIL two-flop release against two-flop derivative: clk has 0.4520 um2 of gate area in two-flop derivative$(handoff_comma) less than 1.9344 um2,refused a clock pin with less gate than its floor)
	$(call interface_case,stale_list,late_setup.lib,bragg_slow_1p08V_125C.lib,0.452,--list $(INTERFACE_WORK)/interface.csv,1,FAIL two-flop release against two-flop derivative: slow_1p08V_125C: setup of data_in[0] (rise) from clk moved +0.200 ns,refused a list written before a setup arc moved 0.2 ns)
	$(call interface_case,no_list,,,0.452,--list $(INTERFACE_WORK)/missing.csv,2,FAIL two-flop release against two-flop derivative: no interface list,failed without a list)

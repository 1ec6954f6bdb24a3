# Port trace compare of revision E

TRACE_E_DIR ?= $(BUILD)/bragg_e/trace
TRACE_E_DESIGN := design_e.json
TRACE_E_FILES := $(call trace_json,$(TRACE_E_DESIGN),design['files'])
TRACE_E_PERIOD := $(firstword $(call trace_json,$(TRACE_E_DESIGN),word for word in $(TRACE_PLUSARGS) if word.startswith('+period_ns=')))

# Planted fault of the compare's own test
TRACE_E_FAULT := tests/faults/revision_d/readback_one_cycle_late.patch
TRACE_E_FAULT_SOURCE := $(TRACE_E_DIR)/late/source

.PHONY: e-trace-compare e-trace-compare-test

# Run both revisions at revision E's period
e-trace-compare e-trace-compare-test: BENCH_PERIOD = $(TRACE_E_PERIOD)

$(TRACE_E_DIR)/b/obj/bench: $(TRACE_REFERENCE) $(TRACE_REFERENCE_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_E_DIR)/b,$(TRACE_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_E_DIR)/e/obj/bench: $(TRACE_E_DESIGN) $(TRACE_E_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_E_DIR)/e,$(TRACE_E_FILES),$(TRACE_PORT_MONITOR))

# Every run of revision B's bench on revision B and revision E
e-trace-compare: $(TRACE_E_DIR)/b/obj/bench $(TRACE_E_DIR)/e/obj/bench
	@test -n "$(TRACE_RUNS)" || { echo "trace: $(TRACE_REFERENCE) names no runs"; exit 1; }
	@test -n "$(TRACE_E_PERIOD)" || { echo "trace: $(TRACE_E_DESIGN) gives no +period_ns"; exit 1; }
	@echo "trace: revision B against revision E at $(TRACE_E_PERIOD) in $(TRACE_E_DIR)"
	$(call trace_runs,$(foreach run,$(TRACE_RUNS),$(TRACE_E_DIR)/b/$(run) $(TRACE_E_DIR)/e/$(run)))
	python3 scripts/port_trace_compare.py $(TRACE_E_DIR)/b $(TRACE_E_DIR)/e $(TRACE_RUNS)

# Revision E with a readback one cycle late must fail the compare
$(TRACE_E_DIR)/late/obj/bench: $(TRACE_E_DESIGN) $(TRACE_E_FILES) $(TRACE_E_FAULT) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	rm -rf $(TRACE_E_FAULT_SOURCE)
	mkdir -p $(TRACE_E_FAULT_SOURCE)
	cp --parents $(TRACE_E_FILES) $(TRACE_E_FAULT_SOURCE)
	patch -p1 -s -d $(TRACE_E_FAULT_SOURCE) < $(TRACE_E_FAULT)
	$(call trace_bench,$(TRACE_E_DIR)/late,$(addprefix $(TRACE_E_FAULT_SOURCE)/,$(TRACE_E_FILES)),$(TRACE_PORT_MONITOR))

e-trace-compare-test: $(TRACE_E_DIR)/b/obj/bench $(TRACE_E_DIR)/late/obj/bench
	@test -n "$(TRACE_E_PERIOD)" || { echo "trace: $(TRACE_E_DESIGN) gives no +period_ns"; exit 1; }
	$(call trace_runs,$(foreach run,$(TRACE_FAULT_RUNS),$(TRACE_E_DIR)/b/$(run) $(TRACE_E_DIR)/late/$(run)))
	@status=0; python3 scripts/port_trace_compare.py $(TRACE_E_DIR)/b $(TRACE_E_DIR)/late $(TRACE_FAULT_RUNS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "e-trace-compare-test: PASS, $(notdir $(TRACE_E_FAULT)) fails the compare"; \
	else \
		echo "e-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_E_FAULT)), not 1"; exit 1; \
	fi


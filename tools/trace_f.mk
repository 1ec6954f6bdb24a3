# Port trace compare of revision F

TRACE_F_DIR ?= $(BUILD)/bragg_f/trace
TRACE_F_DESIGN := design_f.json
TRACE_F_FILES := $(call trace_json,$(TRACE_F_DESIGN),design['files'])
TRACE_F_PERIOD := $(firstword $(call trace_json,$(TRACE_F_DESIGN),word for word in $(TRACE_PLUSARGS) if word.startswith('+period_ns=')))

# Planted fault of the compare's own test
TRACE_F_FAULT := tests/faults/revision_d/readback_one_cycle_late.patch
TRACE_F_FAULT_SOURCE := $(TRACE_F_DIR)/late/source

.PHONY: f-trace-compare f-trace-compare-test

# Run both revisions at revision F's period
f-trace-compare f-trace-compare-test: BENCH_PERIOD = $(TRACE_F_PERIOD)

$(TRACE_F_DIR)/b/obj/bench: $(TRACE_REFERENCE) $(TRACE_REFERENCE_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_F_DIR)/b,$(TRACE_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_F_DIR)/f/obj/bench: $(TRACE_F_DESIGN) $(TRACE_F_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_F_DIR)/f,$(TRACE_F_FILES),$(TRACE_PORT_MONITOR))

# Every run of revision B's bench on revision B and revision F
f-trace-compare: $(TRACE_F_DIR)/b/obj/bench $(TRACE_F_DIR)/f/obj/bench
	@test -n "$(TRACE_RUNS)" || { echo "trace: $(TRACE_REFERENCE) names no runs"; exit 1; }
	@test -n "$(TRACE_F_PERIOD)" || { echo "trace: $(TRACE_F_DESIGN) gives no +period_ns"; exit 1; }
	@echo "trace: revision B against revision F at $(TRACE_F_PERIOD) in $(TRACE_F_DIR)"
	$(call trace_runs,$(foreach run,$(TRACE_RUNS),$(TRACE_F_DIR)/b/$(run) $(TRACE_F_DIR)/f/$(run)))
	python3 scripts/port_trace_compare.py $(TRACE_F_DIR)/b $(TRACE_F_DIR)/f $(TRACE_RUNS)

# Revision F with a readback one cycle late must fail the compare
$(TRACE_F_DIR)/late/obj/bench: $(TRACE_F_DESIGN) $(TRACE_F_FILES) $(TRACE_F_FAULT) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	rm -rf $(TRACE_F_FAULT_SOURCE)
	mkdir -p $(TRACE_F_FAULT_SOURCE)
	cp --parents $(TRACE_F_FILES) $(TRACE_F_FAULT_SOURCE)
	patch -p1 -s -d $(TRACE_F_FAULT_SOURCE) < $(TRACE_F_FAULT)
	$(call trace_bench,$(TRACE_F_DIR)/late,$(addprefix $(TRACE_F_FAULT_SOURCE)/,$(TRACE_F_FILES)),$(TRACE_PORT_MONITOR))

f-trace-compare-test: $(TRACE_F_DIR)/b/obj/bench $(TRACE_F_DIR)/late/obj/bench
	@test -n "$(TRACE_F_PERIOD)" || { echo "trace: $(TRACE_F_DESIGN) gives no +period_ns"; exit 1; }
	$(call trace_runs,$(foreach run,$(TRACE_FAULT_RUNS),$(TRACE_F_DIR)/b/$(run) $(TRACE_F_DIR)/late/$(run)))
	@status=0; python3 scripts/port_trace_compare.py $(TRACE_F_DIR)/b $(TRACE_F_DIR)/late $(TRACE_FAULT_RUNS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "f-trace-compare-test: PASS, $(notdir $(TRACE_F_FAULT)) fails the compare"; \
	else \
		echo "f-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_F_FAULT)), not 1"; exit 1; \
	fi


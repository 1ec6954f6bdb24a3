# Port trace compare and gate activity of revision D

TRACE_D_DIR ?= $(BUILD)/bragg_d/trace
TRACE_D_DESIGN := design_d.json
TRACE_D_FILES := $(call trace_json,$(TRACE_D_DESIGN),design['files'])
TRACE_D_PERIOD := $(firstword $(call trace_json,$(TRACE_D_DESIGN),word for word in $(TRACE_PLUSARGS) if word.startswith('+period_ns=')))
TRACE_D_CLEAR_MONITOR := tests/formal/scan_clear.sv

# Planted fault of the compare's own test
TRACE_D_FAULT := tests/faults/revision_d/readback_one_cycle_late.patch
TRACE_D_FAULT_SOURCE := $(TRACE_D_DIR)/late/source

.PHONY: d-trace-compare d-trace-compare-test d-gate-fractions d-scan-clear-proof d-scan-clear-proof-test

# Run both revisions at revision D's period
d-trace-compare d-trace-compare-test d-gate-fractions: BENCH_PERIOD = $(TRACE_D_PERIOD)

$(TRACE_D_DIR)/b/obj/bench: $(TRACE_REFERENCE) $(TRACE_REFERENCE_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_D_DIR)/b,$(TRACE_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_D_DIR)/d/obj/bench: $(TRACE_D_DESIGN) $(TRACE_D_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR) $(TRACE_GATE_MONITOR) \
		$(TRACE_D_CLEAR_MONITOR)
	$(call trace_bench,$(TRACE_D_DIR)/d,$(TRACE_D_FILES),$(TRACE_PORT_MONITOR) $(TRACE_GATE_MONITOR) $(TRACE_D_CLEAR_MONITOR))

# Every run of revision B's bench on revision B and revision D
d-trace-compare: $(TRACE_D_DIR)/b/obj/bench $(TRACE_D_DIR)/d/obj/bench
	@test -n "$(TRACE_RUNS)" || { echo "trace: $(TRACE_REFERENCE) names no runs"; exit 1; }
	@test -n "$(TRACE_D_PERIOD)" || { echo "trace: $(TRACE_D_DESIGN) gives no +period_ns"; exit 1; }
	@echo "trace: revision B against revision D at $(TRACE_D_PERIOD) in $(TRACE_D_DIR)"
	$(call trace_runs,$(foreach run,$(TRACE_RUNS),$(TRACE_D_DIR)/b/$(run) $(TRACE_D_DIR)/d/$(run)))
	python3 scripts/port_trace_compare.py $(TRACE_D_DIR)/b $(TRACE_D_DIR)/d $(TRACE_RUNS)

# Revision D with a readback one cycle late must fail the compare
$(TRACE_D_DIR)/late/obj/bench: $(TRACE_D_DESIGN) $(TRACE_D_FILES) $(TRACE_D_FAULT) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	rm -rf $(TRACE_D_FAULT_SOURCE)
	mkdir -p $(TRACE_D_FAULT_SOURCE)
	cp --parents $(TRACE_D_FILES) $(TRACE_D_FAULT_SOURCE)
	patch -p1 -s -d $(TRACE_D_FAULT_SOURCE) < $(TRACE_D_FAULT)
	$(call trace_bench,$(TRACE_D_DIR)/late,$(addprefix $(TRACE_D_FAULT_SOURCE)/,$(TRACE_D_FILES)),$(TRACE_PORT_MONITOR))

d-trace-compare-test: $(TRACE_D_DIR)/b/obj/bench $(TRACE_D_DIR)/late/obj/bench
	@test -n "$(TRACE_D_PERIOD)" || { echo "trace: $(TRACE_D_DESIGN) gives no +period_ns"; exit 1; }
	$(call trace_runs,$(foreach run,$(TRACE_FAULT_RUNS),$(TRACE_D_DIR)/b/$(run) $(TRACE_D_DIR)/late/$(run)))
	@status=0; python3 scripts/port_trace_compare.py $(TRACE_D_DIR)/b $(TRACE_D_DIR)/late $(TRACE_FAULT_RUNS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "d-trace-compare-test: PASS, $(notdir $(TRACE_D_FAULT)) fails the compare"; \
	else \
		echo "d-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_D_FAULT)), not 1"; exit 1; \
	fi

# Enabled fractions of the solver gates over revision D's workload run
d-gate-fractions: $(TRACE_D_DIR)/d/obj/bench
	@test -n "$(TRACE_D_PERIOD)" || { echo "trace: $(TRACE_D_DESIGN) gives no +period_ns"; exit 1; }
	rm -f $(TRACE_D_DIR)/gate_activity.txt
	$(TRACE_D_DIR)/d/obj/bench +test=workload +cases=$(TRACE_CASES) $(BENCH_PERIOD) \
		+gate_activity=$(TRACE_D_DIR)/gate_activity.txt > $(TRACE_D_DIR)/gate_workload.log 2>&1 || true
	python3 scripts/gate_fractions.py $(TRACE_D_DIR)/gate_activity.txt --log $(TRACE_D_DIR)/gate_workload.log \
		--csv $(TRACE_D_DIR)/gate_fractions.csv > $(TRACE_D_DIR)/gate_fractions.txt; \
		status=$$?; cat $(TRACE_D_DIR)/gate_fractions.txt; exit $$status

# Proof that a slot start never meets a streaming or wrapping scan
SCAN_CLEAR_DIR ?= $(BUILD)/bragg_d/formal
SCAN_CLEAR_SCRIPT := tests/formal/scan_clear.sby
SCAN_CLEAR_RTL := rtl/revision_b/bragg_solver_scan.sv
SCAN_CLEAR_CHECKS := tests/formal/scan_clear.sv tests/formal/scan_clear_broken.sv
SCAN_CLEAR_SECONDS ?= 300

# Copy the sources beside the proof
$(SCAN_CLEAR_DIR)/source: $(SCAN_CLEAR_RTL) $(SCAN_CLEAR_CHECKS) $(SCAN_CLEAR_SCRIPT)
	rm -rf $@
	mkdir -p $@
	cp $(SCAN_CLEAR_RTL) $(SCAN_CLEAR_CHECKS) $@
	@echo "formal: sources in $@"

# Run one task of the proof script from the source folder
# Arguments: task, folder.
define scan_clear_run
	@echo "formal: $(1) task of $(SCAN_CLEAR_SCRIPT) in $(2)"
	-@cd $(SCAN_CLEAR_DIR)/source && timeout $(SCAN_CLEAR_SECONDS) sby -f -j 1 -d $(abspath $(2)) \
		$(abspath $(SCAN_CLEAR_SCRIPT)) $(1) > $(abspath $(2)).log 2>&1
	@grep -E 'summary|DONE|Assert failed|ERROR' $(2).log | tail -6
endef

d-scan-clear-proof: $(SCAN_CLEAR_DIR)/source
	$(call scan_clear_run,proof,$(SCAN_CLEAR_DIR)/proof)
	@if grep -q '^PASS' $(SCAN_CLEAR_DIR)/proof/status 2>/dev/null; then \
		echo "d-scan-clear-proof: PASS, scan_clear_idle holds on the scan for every input that meets scan_value_slot and scan_clear_ended"; \
	else \
		echo "d-scan-clear-proof: FAIL, the proof ended with '$$(head -c 40 $(SCAN_CLEAR_DIR)/proof/status 2>/dev/null || echo no status)'"; exit 1; \
	fi

# The broken property must fail the same proof
d-scan-clear-proof-test: $(SCAN_CLEAR_DIR)/source
	$(call scan_clear_run,broken,$(SCAN_CLEAR_DIR)/broken)
	@if grep -q '^FAIL' $(SCAN_CLEAR_DIR)/broken/status 2>/dev/null; then \
		echo "d-scan-clear-proof-test: PASS, the broken property fails the proof"; \
	else \
		echo "d-scan-clear-proof-test: FAIL, the broken property ended with '$$(head -c 40 $(SCAN_CLEAR_DIR)/broken/status 2>/dev/null || echo no status)'"; exit 1; \
	fi

# Proof that the search unit's counts equal its stored regions' bins
# The mutant that clears a bit of window 0's count when window 1 is stored
# changes no port on revision B's cases, whose regions never hold such a
# count, so the proof carries the test. The planted survivor must fail it.
SEARCH_PROOF_DIR ?= $(BUILD)/bragg_d/formal_search
SEARCH_PROOF_SCRIPT := tests/formal/search_counts.sby
SEARCH_PROOF_FILES := rtl/revision_d/bragg_search.sv tests/formal/search_reset.sv
SEARCH_PROOF_FAULT := tests/faults/revision_d/region_count_bit_cleared.patch

.PHONY: d-search-proof d-search-proof-test

# Run the proof on the sources in a folder
# Arguments: source folder, run folder.
define search_proof_run
	@echo "formal: $(SEARCH_PROOF_SCRIPT) on $(1)"
	-@cd $(1) && timeout $(SCAN_CLEAR_SECONDS) sby -f -j 1 -d $(abspath $(2)) $(abspath $(SEARCH_PROOF_SCRIPT)) proof \
		> $(abspath $(2)).log 2>&1
	@grep -E 'summary|DONE|failed assertion|ERROR' $(2).log | tail -6
endef

d-search-proof: $(SEARCH_PROOF_FILES) $(SEARCH_PROOF_SCRIPT)
	rm -rf $(SEARCH_PROOF_DIR)/source $(SEARCH_PROOF_DIR)/proof
	mkdir -p $(SEARCH_PROOF_DIR)/source
	cp $(SEARCH_PROOF_FILES) $(SEARCH_PROOF_DIR)/source
	$(call search_proof_run,$(SEARCH_PROOF_DIR)/source,$(SEARCH_PROOF_DIR)/proof)
	@if grep -q '^PASS' $(SEARCH_PROOF_DIR)/proof/status 2>/dev/null; then \
		echo "d-search-proof: PASS, region_counts_match and record_count_sum hold for every input"; \
	else \
		echo "d-search-proof: FAIL, the proof ended with '$$(head -c 40 $(SEARCH_PROOF_DIR)/proof/status 2>/dev/null || echo no status)'"; exit 1; \
	fi

# The search unit with the surviving mutant planted must not pass
d-search-proof-test: $(SEARCH_PROOF_FILES) $(SEARCH_PROOF_SCRIPT) $(SEARCH_PROOF_FAULT)
	rm -rf $(SEARCH_PROOF_DIR)/fault $(SEARCH_PROOF_DIR)/faulty
	mkdir -p $(SEARCH_PROOF_DIR)/fault
	cp --parents $(SEARCH_PROOF_FILES) $(SEARCH_PROOF_DIR)/fault
	patch -p1 -s -d $(SEARCH_PROOF_DIR)/fault < $(SEARCH_PROOF_FAULT)
	cd $(SEARCH_PROOF_DIR)/fault && cp $(SEARCH_PROOF_FILES) .
	$(call search_proof_run,$(SEARCH_PROOF_DIR)/fault,$(SEARCH_PROOF_DIR)/faulty)
	@if grep -q 'failed assertion bragg_search.region_counts_match' $(SEARCH_PROOF_DIR)/faulty.log \
		&& ! grep -q '^PASS' $(SEARCH_PROOF_DIR)/faulty/status 2>/dev/null; then \
		echo "d-search-proof-test: PASS, the planted survivor fails region_counts_match"; \
	else \
		echo "d-search-proof-test: FAIL, the planted survivor was not refused"; exit 1; \
	fi

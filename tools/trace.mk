# Port trace compare and gate activity of revision C

TRACE_DIR := $(BUILD)/bragg_c/trace
TRACE_THREADS ?= 3
TRACE_REFERENCE := design_b.json
TRACE_DESIGN := design_c.json
TRACE_PORT_MONITOR := tests/trace/port_trace.sv
TRACE_GATE_MONITOR := tests/trace/gate_activity.sv

# Files, runs and cases of both designs
trace_json = $(shell python3 -c "import json; design = json.load(open('$(1)')); print(' '.join($(2)))" 2>/dev/null)
TRACE_PLUSARGS = [word for entry in design['bench']['plusargs'] for word in entry.split()]
TRACE_REFERENCE_FILES := $(call trace_json,$(TRACE_REFERENCE),design['files'])
TRACE_DESIGN_FILES := $(call trace_json,$(TRACE_DESIGN),design['files'])
TRACE_RUNS ?= $(call trace_json,$(TRACE_REFERENCE),word[6:] for word in $(TRACE_PLUSARGS) if word.startswith('+test='))
TRACE_CASES := $(firstword $(call trace_json,$(TRACE_REFERENCE),word[7:] for word in $(TRACE_PLUSARGS) if word.startswith('+cases=')) tests/cases/)

# Planted fault of the compare's own test, and the runs that show it
TRACE_FAULT := tests/faults/revision_c/readback_one_cycle_late.patch
TRACE_FAULT_RUNS ?= configuration
TRACE_FAULT_SOURCE := $(TRACE_DIR)/late/source

.PHONY: c-trace-compare c-trace-compare-test c-gate-fractions

# Two-state bench build with monitors bound in, as the bench check makes it
# Arguments: folder, RTL files, monitor files.
define trace_bench
	$(if $(2),,$(error no RTL files for $(1)))
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique --top-module $(BENCH_TOP) -o bench --Mdir $(1)/obj \
		-j $(TRACE_THREADS) $(BENCH_MODELS) $(BENCH_CELL_MODELS) $(2) $(BENCH_FILES) $(3) > $(1)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

# Runs of several builds, TRACE_THREADS at a time, each writing RUN.trace and RUN.log
# Argument: folder/run words.
define trace_runs
	@rm -f $(foreach job,$(1),$(job).trace $(job).log)
	@printf '%s\n' $(1) | xargs -P $(TRACE_THREADS) -I JOB sh -c \
		'start=$$(date +%s%N); $$(dirname JOB)/obj/bench +test=$$(basename JOB) +cases=$(TRACE_CASES) $(BENCH_PERIOD) \
		+port_trace=JOB.trace > JOB.log 2>&1; \
		echo "trace: ran JOB in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"'
endef

$(TRACE_DIR)/b/obj/bench: $(TRACE_REFERENCE) $(TRACE_REFERENCE_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_DIR)/b,$(TRACE_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_DIR)/c/obj/bench: $(TRACE_DESIGN) $(TRACE_DESIGN_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR) $(TRACE_GATE_MONITOR)
	$(call trace_bench,$(TRACE_DIR)/c,$(TRACE_DESIGN_FILES),$(TRACE_PORT_MONITOR) $(TRACE_GATE_MONITOR))

# Every run of revision B's bench on both revisions
c-trace-compare: $(TRACE_DIR)/b/obj/bench $(TRACE_DIR)/c/obj/bench
	@test -n "$(TRACE_RUNS)" || { echo "trace: $(TRACE_REFERENCE) names no runs"; exit 1; }
	$(call trace_runs,$(foreach run,$(TRACE_RUNS),$(TRACE_DIR)/b/$(run) $(TRACE_DIR)/c/$(run)))
	python3 scripts/port_trace_compare.py $(TRACE_DIR)/b $(TRACE_DIR)/c $(TRACE_RUNS)

# Revision C with a readback one cycle late must fail the compare
$(TRACE_DIR)/late/obj/bench: $(TRACE_DESIGN) $(TRACE_DESIGN_FILES) $(TRACE_FAULT) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	rm -rf $(TRACE_FAULT_SOURCE)
	mkdir -p $(TRACE_FAULT_SOURCE)
	cp --parents $(TRACE_DESIGN_FILES) $(TRACE_FAULT_SOURCE)
	patch -p1 -s -d $(TRACE_FAULT_SOURCE) < $(TRACE_FAULT)
	$(call trace_bench,$(TRACE_DIR)/late,$(addprefix $(TRACE_FAULT_SOURCE)/,$(TRACE_DESIGN_FILES)),$(TRACE_PORT_MONITOR))

c-trace-compare-test: $(TRACE_DIR)/b/obj/bench $(TRACE_DIR)/late/obj/bench
	$(call trace_runs,$(foreach run,$(TRACE_FAULT_RUNS),$(TRACE_DIR)/b/$(run) $(TRACE_DIR)/late/$(run)))
	@status=0; python3 scripts/port_trace_compare.py $(TRACE_DIR)/b $(TRACE_DIR)/late $(TRACE_FAULT_RUNS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "c-trace-compare-test: PASS, $(notdir $(TRACE_FAULT)) fails the compare"; \
	else \
		echo "c-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_FAULT)), not 1"; exit 1; \
	fi

# Enabled fractions of the solver gates over the workload run
c-gate-fractions: $(TRACE_DIR)/c/obj/bench
	rm -f $(TRACE_DIR)/gate_activity.txt
	$(TRACE_DIR)/c/obj/bench +test=workload +cases=$(TRACE_CASES) $(BENCH_PERIOD) \
		+gate_activity=$(TRACE_DIR)/gate_activity.txt > $(TRACE_DIR)/gate_workload.log 2>&1 || true
	python3 scripts/gate_fractions.py $(TRACE_DIR)/gate_activity.txt --log $(TRACE_DIR)/gate_workload.log \
		--csv $(TRACE_DIR)/gate_fractions.csv > $(TRACE_DIR)/gate_fractions.txt; \
		status=$$?; cat $(TRACE_DIR)/gate_fractions.txt; exit $$status

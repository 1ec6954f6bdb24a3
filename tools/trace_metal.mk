# Readback trace compare of metal revision 2 against revision F

TRACE_METAL_DIR ?= $(METAL_ROOT)/trace
TRACE_METAL_REFERENCE := design_f.json
TRACE_METAL_REFERENCE_FILES := $(call trace_json,$(TRACE_METAL_REFERENCE),design['files'])
TRACE_METAL_RUNS ?= $(call trace_json,$(TRACE_METAL_REFERENCE),word[6:] for word in $(TRACE_PLUSARGS) if word.startswith('+test='))
TRACE_METAL_REFERENCE_CASES := $(firstword $(call trace_json,$(TRACE_METAL_REFERENCE),word[7:] for word in $(TRACE_PLUSARGS) if word.startswith('+cases=')))
TRACE_METAL_REFERENCE_PERIOD := $(firstword $(call trace_json,$(TRACE_METAL_REFERENCE),word for word in $(TRACE_PLUSARGS) if word.startswith('+period_ns=')))
TRACE_METAL_COMPARE := python3 scripts/readback_trace_compare.py

# Planted fault, applied to a copy of the metal revision's RTL
TRACE_METAL_FAULT := tests/faults/revision_d/readback_one_cycle_late.patch
TRACE_METAL_FAULT_RUNS ?= configuration framing
TRACE_METAL_FAULT_SOURCE := $(TRACE_METAL_DIR)/late/source
TRACE_METAL_FAULT_NAMES = $(shell sed -n 's,^+++ b/,,p' $(TRACE_METAL_FAULT))
TRACE_METAL_FAULT_FILES = $(foreach file,$(patsubst build/metal/%,%,$(METAL_FILES)),$(if $(filter $(file),$(TRACE_METAL_FAULT_NAMES)),\
	$(TRACE_METAL_FAULT_SOURCE)/$(file),$(if $(filter $(file),$(METAL_RTL)),$(METAL_ROOT)/$(file),$(file))))

# Readback of another address whose value the second planted input changes
TRACE_METAL_PLANTED_ADDRESS := 11
TRACE_METAL_PLANTED_RUN := configuration

.PHONY: metal-trace-compare metal-trace-compare-test metal-trace-ready

# Runs of both revisions, TRACE_THREADS at a time, each with its own cases and period
# Argument: words folder/run:cases:period.
define trace_metal_runs
	@rm -f $(foreach job,$(1),$(firstword $(subst :, ,$(job))).trace $(firstword $(subst :, ,$(job))).log)
	@printf '%s\n' $(subst :, ,$(1)) | paste -d ' ' - - - | xargs -P $(TRACE_THREADS) -L 1 sh -c \
		'start=$$(date +%s%N); $$(dirname $$0)/obj/bench +test=$$(basename $$0) +cases=$$1 $$2 \
		+port_trace=$$0.trace > $$0.log 2>&1; \
		echo "trace: ran $$0 in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"'
endef

# Jobs of revision F and of a build of metal revision 2, with the runs as argument
trace_f_jobs = $(foreach run,$(1),$(TRACE_METAL_DIR)/f/$(run):$(TRACE_METAL_REFERENCE_CASES):$(TRACE_METAL_REFERENCE_PERIOD))
trace_eco_jobs = $(foreach run,$(2),$(TRACE_METAL_DIR)/$(1)/$(run):$(METAL_CASES)/:$(METAL_PERIOD))

# Check that the metal revision's copies and cases are in place
metal-trace-ready:
	@test -n "$(METAL_ROOT)" || { echo "trace: METAL_ROOT is empty, include eco/metal/metal.mk first"; exit 1; }
	@test -f $(METAL_BENCH) -a -f $(METAL_CASES)/configuration.rec -a -f $(METAL_ROOT)/rtl/bragg_ingest_registers.sv || \
		{ echo "trace: no patched copies or cases in $(METAL_ROOT), run make metal-copies metal-cases first"; exit 1; }
	@test -n "$(TRACE_METAL_RUNS)" || { echo "trace: $(TRACE_METAL_REFERENCE) names no runs"; exit 1; }
	@test -n "$(TRACE_METAL_REFERENCE_PERIOD)" || { echo "trace: $(TRACE_METAL_REFERENCE) gives no +period_ns"; exit 1; }

# Revision F on its own testbench, and metal revision 2 on the patched one
$(TRACE_METAL_DIR)/f/obj/bench: $(TRACE_METAL_REFERENCE) $(TRACE_METAL_REFERENCE_FILES) $(BENCH_FILES) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_METAL_DIR)/f,$(TRACE_METAL_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_METAL_DIR)/metal/obj/bench: BENCH_FILES = $(METAL_BENCH)
$(TRACE_METAL_DIR)/metal/obj/bench: $(METAL_DESIGN) $(METAL_RTL_FILES) $(METAL_BENCH) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_METAL_DIR)/metal,$(METAL_RTL_FILES),$(TRACE_PORT_MONITOR))

# Every run of revision F on both revisions
metal-trace-compare: metal-trace-ready $(TRACE_METAL_DIR)/f/obj/bench $(TRACE_METAL_DIR)/metal/obj/bench
	@echo "trace: revision F against metal revision 2 over $(words $(TRACE_METAL_RUNS)) runs in $(TRACE_METAL_DIR)"
	$(call trace_metal_runs,$(call trace_f_jobs,$(TRACE_METAL_RUNS)) $(call trace_eco_jobs,metal,$(TRACE_METAL_RUNS)))
	$(TRACE_METAL_COMPARE) $(TRACE_METAL_DIR)/f $(TRACE_METAL_DIR)/metal $(TRACE_METAL_RUNS)

# Metal revision 2 with every readback one cycle late
$(TRACE_METAL_DIR)/late/obj/bench: BENCH_FILES = $(METAL_BENCH)
$(TRACE_METAL_DIR)/late/obj/bench: $(METAL_DESIGN) $(METAL_RTL_FILES) $(TRACE_METAL_FAULT) $(METAL_BENCH) $(TRACE_PORT_MONITOR)
	rm -rf $(TRACE_METAL_FAULT_SOURCE)
	mkdir -p $(TRACE_METAL_FAULT_SOURCE)
	for file in $(TRACE_METAL_FAULT_NAMES); do \
		if [ -f $(METAL_ROOT)/$$file ]; then origin=$(METAL_ROOT)/$$file; else origin=$$file; fi; \
		mkdir -p $(TRACE_METAL_FAULT_SOURCE)/$$(dirname $$file) && cp $$origin $(TRACE_METAL_FAULT_SOURCE)/$$file || exit 1; \
	done
	patch -p1 -s -d $(TRACE_METAL_FAULT_SOURCE) < $(TRACE_METAL_FAULT)
	$(call trace_bench,$(TRACE_METAL_DIR)/late,$(TRACE_METAL_FAULT_FILES),$(TRACE_PORT_MONITOR))

# The late readbacks, and a changed readback of 0x11, must each fail the compare
metal-trace-compare-test: metal-trace-ready $(TRACE_METAL_DIR)/f/obj/bench $(TRACE_METAL_DIR)/metal/obj/bench \
		$(TRACE_METAL_DIR)/late/obj/bench
	$(call trace_metal_runs,$(call trace_f_jobs,$(TRACE_METAL_FAULT_RUNS)) $(call trace_eco_jobs,metal,$(TRACE_METAL_FAULT_RUNS)) \
		$(call trace_eco_jobs,late,$(TRACE_METAL_FAULT_RUNS)))
	@echo "metal-trace-compare-test: metal revision 2 as patched must pass"
	$(TRACE_METAL_COMPARE) $(TRACE_METAL_DIR)/f $(TRACE_METAL_DIR)/metal $(TRACE_METAL_FAULT_RUNS)
	@echo "metal-trace-compare-test: $(notdir $(TRACE_METAL_FAULT)) must fail"
	@status=0; $(TRACE_METAL_COMPARE) $(TRACE_METAL_DIR)/f $(TRACE_METAL_DIR)/late $(TRACE_METAL_FAULT_RUNS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "metal-trace-compare-test: $(notdir $(TRACE_METAL_FAULT)) fails the compare"; \
	else \
		echo "metal-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_METAL_FAULT)), not 1"; exit 1; \
	fi
	@echo "metal-trace-compare-test: a readback of 0x$(TRACE_METAL_PLANTED_ADDRESS) with one value bit flipped must fail"
	@rm -rf $(TRACE_METAL_DIR)/planted && mkdir -p $(TRACE_METAL_DIR)/planted
	@cp $(TRACE_METAL_DIR)/metal/$(TRACE_METAL_PLANTED_RUN).log $(TRACE_METAL_DIR)/planted/
	@awk -v address=3$(TRACE_METAL_PLANTED_ADDRESS) 'BEGIN { flipped = "1032547698badcfe" } \
		!done && $$3 == "1" && substr($$4, 1, 3) == address { \
			digit = index("0123456789abcdef", substr($$4, 16, 1)); \
			$$4 = substr($$4, 1, 15) substr(flipped, digit, 1); done = 1; \
			print "metal-trace-compare-test: changed the readback at cycle " $$1 " to " $$4 > "/dev/stderr" } \
		{ print } END { exit !done }' \
		$(TRACE_METAL_DIR)/metal/$(TRACE_METAL_PLANTED_RUN).trace > $(TRACE_METAL_DIR)/planted/$(TRACE_METAL_PLANTED_RUN).trace || \
		{ echo "metal-trace-compare-test: FAIL, no readback of 0x$(TRACE_METAL_PLANTED_ADDRESS) in $(TRACE_METAL_PLANTED_RUN)"; exit 1; }
	@status=0; $(TRACE_METAL_COMPARE) $(TRACE_METAL_DIR)/f $(TRACE_METAL_DIR)/planted $(TRACE_METAL_PLANTED_RUN) || status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "metal-trace-compare-test: PASS, the late readbacks and the changed readback of 0x$(TRACE_METAL_PLANTED_ADDRESS) fail the compare"; \
	else \
		echo "metal-trace-compare-test: FAIL, the compare exited $$status on the changed readback, not 1"; exit 1; \
	fi

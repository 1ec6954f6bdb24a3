# Port trace compare of revision G against metal revision 2

TRACE_G_DIR ?= $(BUILD)/bragg_g/trace
TRACE_G_THREADS ?= 4
TRACE_G_DESIGN := design_g.json
TRACE_G_REFERENCE := $(METAL_DESIGN)
TRACE_G_COMPARE := python3 scripts/id_trace_compare.py

# Files, testbench, memory models and cases of each design
trace_g_models = $(foreach macro,$(call trace_json,$(1),design['macros']),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
trace_g_cases = $(patsubst %/,%,$(firstword $(call trace_json,$(1),word[7:] for word in $(TRACE_PLUSARGS) \
	if word.startswith('+cases='))))
TRACE_G_FILES := $(call trace_json,$(TRACE_G_DESIGN),design['files'])
TRACE_G_BENCH := $(call trace_json,$(TRACE_G_DESIGN),design['bench']['files'])
TRACE_G_MODELS := $(call trace_g_models,$(TRACE_G_DESIGN))
TRACE_G_CASES := $(call trace_g_cases,$(TRACE_G_DESIGN))
TRACE_G_REFERENCE_FILES := $(call trace_json,$(TRACE_G_REFERENCE),design['files'])
TRACE_G_REFERENCE_BENCH := $(call trace_json,$(TRACE_G_REFERENCE),design['bench']['files'])
TRACE_G_REFERENCE_MODELS := $(call trace_g_models,$(TRACE_G_REFERENCE))
TRACE_G_REFERENCE_CASES := $(call trace_g_cases,$(TRACE_G_REFERENCE))

# Runs of revision G that metal revision 2 also has, and those it lacks
trace_g_names = $(call trace_json,$(1),word[6:] for word in $(TRACE_PLUSARGS) if word.startswith('+test='))
TRACE_G_ALL_RUNS := $(call trace_g_names,$(TRACE_G_DESIGN))
TRACE_G_REFERENCE_RUNS := $(call trace_g_names,$(TRACE_G_REFERENCE))
TRACE_G_RUNS ?= $(filter $(TRACE_G_REFERENCE_RUNS),$(TRACE_G_ALL_RUNS))
TRACE_G_UNCOMPARED := $(filter-out $(TRACE_G_REFERENCE_RUNS),$(TRACE_G_ALL_RUNS))

# Planted differences of the compare's own test: revision D's late readback in
# a copy of revision G's top, and changes to the first ID readback of one run
TRACE_G_PLANTED_RUN ?= configuration
TRACE_G_PLANTS := record_late id_bit_16 revision_4 revision_2
TRACE_G_FAULT := tests/faults/revision_d/readback_one_cycle_late.patch
TRACE_G_FAULT_TOP := $(filter %/bragg.sv,$(TRACE_G_FILES))
TRACE_G_FAULT_SOURCE := $(TRACE_G_DIR)/late/source
TRACE_G_FAULT_FILES = $(patsubst $(TRACE_G_FAULT_TOP),$(TRACE_G_FAULT_SOURCE)/bragg.sv,$(TRACE_G_FILES))

.PHONY: g-trace-ready g-trace-compare g-trace-compare-test

g-trace-compare g-trace-compare-test: TRACE_THREADS = $(TRACE_G_THREADS)

# Each run of a design with its own plusargs, as one line: FOLDER/RUN PLUSARGS
# Arguments: design, folder, runs, job file.
define trace_g_jobs
	python3 -c "import json, sys; design = json.load(open('$(1)')); \
		entries = {word[6:]: entry for entry in design['bench']['plusargs'] for word in entry.split() if word.startswith('+test=')}; \
		missing = [run for run in '$(3)'.split() if run not in entries]; \
		missing and sys.exit('trace: $(1) has no run ' + ' '.join(missing)); \
		print('\n'.join('$(2)/' + run + ' ' + entries[run] for run in '$(3)'.split()))" >> $(4)
endef

# Run the job file's lines, TRACE_G_THREADS at a time, each writing RUN.trace and RUN.log
define trace_g_run
	@sed 's, .*,,' $(1) | while read job; do rm -f $$job.trace $$job.log; done
	@xargs -P $(TRACE_G_THREADS) -L 1 sh -c \
		'job=$$0; start=$$(date +%s%N); $$(dirname $$job)/obj/bench "$$@" +port_trace=$$job.trace > $$job.log 2>&1; \
		echo "trace: ran $$job in $$(( ($$(date +%s%N) - start) / 1000000 )) ms"' < $(1)
endef

# Check that both designs' copies and cases are in place and that the runs agree
g-trace-ready:
	@test -f $(TRACE_G_DESIGN) || { echo "trace: no $(TRACE_G_DESIGN)"; exit 1; }
	@test -n "$(TRACE_G_REFERENCE)" || { echo "trace: METAL_DESIGN is empty, include eco/metal/metal.mk first"; exit 1; }
	@for file in $(TRACE_G_FILES) $(TRACE_G_BENCH) $(TRACE_G_MODELS) $(TRACE_G_REFERENCE_FILES) \
			$(TRACE_G_REFERENCE_BENCH) $(TRACE_G_REFERENCE_MODELS); do \
		test -f $$file || { echo "trace: no $$file, run make g-copies g-cases metal-copies metal-cases first"; exit 1; }; \
	done
	@test -f $(TRACE_G_CASES)/beats.hex -a -f $(TRACE_G_REFERENCE_CASES)/beats.hex || \
		{ echo "trace: no cases in $(TRACE_G_CASES) or $(TRACE_G_REFERENCE_CASES), run make g-cases metal-cases first"; exit 1; }
	@test -n "$(TRACE_G_RUNS)" || { echo "trace: $(TRACE_G_DESIGN) and $(TRACE_G_REFERENCE) share no run"; exit 1; }
	@python3 -c "import json, sys; \
		plusargs = lambda path: {words[0]: sorted(word for word in words if not word.startswith('+cases=')) \
			for words in (sorted(entry.split(), key=lambda word: not word.startswith('+test=')) \
			for entry in json.load(open(path))['bench']['plusargs'])}; \
		revision, reference = plusargs('$(TRACE_G_DESIGN)'), plusargs('$(TRACE_G_REFERENCE)'); \
		differ = [run for run in '$(TRACE_G_RUNS)'.split() if revision['+test=' + run] != reference['+test=' + run]]; \
		differ and sys.exit('trace: the plusargs of ' + ' '.join(differ) + ' differ beyond +cases'); \
		print('trace: $(words $(TRACE_G_RUNS)) runs with the same plusargs beyond +cases')"
	@echo "trace: runs compared: $(TRACE_G_RUNS)"
	@echo "trace: runs of revision G that metal revision 2 lacks: $(or $(TRACE_G_UNCOMPARED),none)"

# Revision G and metal revision 2, each on its own testbench copy
$(TRACE_G_DIR)/g/obj/bench: BENCH_FILES = $(TRACE_G_BENCH)
$(TRACE_G_DIR)/g/obj/bench: BENCH_MODELS = $(TRACE_G_MODELS)
$(TRACE_G_DIR)/g/obj/bench: $(TRACE_G_DESIGN) $(TRACE_G_FILES) $(TRACE_G_BENCH) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_G_DIR)/g,$(TRACE_G_FILES),$(TRACE_PORT_MONITOR))

$(TRACE_G_DIR)/metal/obj/bench: BENCH_FILES = $(TRACE_G_REFERENCE_BENCH)
$(TRACE_G_DIR)/metal/obj/bench: BENCH_MODELS = $(TRACE_G_REFERENCE_MODELS)
$(TRACE_G_DIR)/metal/obj/bench: $(TRACE_G_REFERENCE) $(TRACE_G_REFERENCE_FILES) $(TRACE_G_REFERENCE_BENCH) $(TRACE_PORT_MONITOR)
	$(call trace_bench,$(TRACE_G_DIR)/metal,$(TRACE_G_REFERENCE_FILES),$(TRACE_PORT_MONITOR))

# Revision G with every readback one cycle late
# The fault was written for revision D's top, and it is applied to revision
# G's copy by name without fuzz, so a changed context stops the build.
$(TRACE_G_DIR)/late/obj/bench: BENCH_FILES = $(TRACE_G_BENCH)
$(TRACE_G_DIR)/late/obj/bench: BENCH_MODELS = $(TRACE_G_MODELS)
$(TRACE_G_DIR)/late/obj/bench: $(TRACE_G_DESIGN) $(TRACE_G_FILES) $(TRACE_G_FAULT) $(TRACE_G_BENCH) $(TRACE_PORT_MONITOR)
	@test $(words $(TRACE_G_FAULT_TOP)) -eq 1 || { echo "trace: $(TRACE_G_DESIGN) must name one bragg.sv"; exit 1; }
	rm -rf $(TRACE_G_FAULT_SOURCE)
	mkdir -p $(TRACE_G_FAULT_SOURCE)
	cp $(TRACE_G_FAULT_TOP) $(TRACE_G_FAULT_SOURCE)/bragg.sv
	patch --batch --fuzz=0 --no-backup-if-mismatch -s $(TRACE_G_FAULT_SOURCE)/bragg.sv < $(TRACE_G_FAULT)
	$(call trace_bench,$(TRACE_G_DIR)/late,$(TRACE_G_FAULT_FILES),$(TRACE_PORT_MONITOR))

# Every shared run on both designs
g-trace-compare: g-trace-ready
	@$(MAKE) --no-print-directory $(TRACE_G_DIR)/g/obj/bench $(TRACE_G_DIR)/metal/obj/bench TRACE_THREADS=$(TRACE_G_THREADS)
	@echo "trace: revision G against metal revision 2 over $(words $(TRACE_G_RUNS)) runs in $(TRACE_G_DIR)"
	@rm -f $(TRACE_G_DIR)/jobs.txt
	@$(call trace_g_jobs,$(TRACE_G_DESIGN),$(TRACE_G_DIR)/g,$(TRACE_G_RUNS),$(TRACE_G_DIR)/jobs.txt)
	@$(call trace_g_jobs,$(TRACE_G_REFERENCE),$(TRACE_G_DIR)/metal,$(TRACE_G_RUNS),$(TRACE_G_DIR)/jobs.txt)
	$(call trace_g_run,$(TRACE_G_DIR)/jobs.txt)
	$(TRACE_G_COMPARE) $(TRACE_G_DIR)/metal $(TRACE_G_DIR)/g $(TRACE_G_RUNS) --cases $(TRACE_G_REFERENCE_CASES) $(TRACE_G_CASES)

# Change the first ID readback of revision G's trace, as the shell variable plant names
# A late readback moves the record's valid and data to the next cycle, which
# must be free of records, and leaves the ready and scan ports as they are.
TRACE_G_PLANT = awk -v plant=$$plant 'BEGIN { flipped = "1032547698badcfe"; idle = "0000000000000000"; state = 0 } \
	/^\#/ { print; next } \
	state == 2 && ($$1 == "end" || $$1 > readback + 2) { print readback + 2, after; added = 1 } \
	state == 2 { state = 3 } \
	/^end/ { $$3 = $$3 + added; print; next } \
	state == 0 && $$3 == "1" && substr($$4, 1, 3) == "300" { \
		if (plant == "record_late") { readback = $$1; data = $$4; print $$1, $$2, 0, idle, $$5; state = 1; next } \
		if (plant == "id_bit_16") $$4 = substr($$4, 1, 11) substr(flipped, index("0123456789abcdef", substr($$4, 12, 1)), 1) substr($$4, 13); \
		if (plant == "revision_4") $$4 = substr($$4, 1, 12) "04" substr($$4, 15); \
		if (plant == "revision_2") $$4 = substr($$4, 1, 12) "02" substr($$4, 15); \
		print "g-trace-compare-test: " plant ": the ID readback at cycle " $$1 " now reads " $$4 > "/dev/stderr"; \
		state = 3; print; next } \
	state == 1 { if ($$1 != readback + 1 || $$3 != "0") exit 3; \
		print $$1, $$2, 1, data, $$5; after = $$2 " 0 " idle " " $$5; state = 2; \
		print "g-trace-compare-test: record_late: the ID readback at cycle " readback " now leaves at " $$1 > "/dev/stderr"; next } \
	{ print } \
	END { if (state != 3) exit 1 }'

# Revision G as built must pass, and each planted difference and a changed stimulus must fail
g-trace-compare-test: g-trace-ready
	@$(MAKE) --no-print-directory $(TRACE_G_DIR)/g/obj/bench $(TRACE_G_DIR)/metal/obj/bench $(TRACE_G_DIR)/late/obj/bench \
		TRACE_THREADS=$(TRACE_G_THREADS)
	@rm -f $(TRACE_G_DIR)/test_jobs.txt
	@$(call trace_g_jobs,$(TRACE_G_DESIGN),$(TRACE_G_DIR)/g,$(TRACE_G_PLANTED_RUN),$(TRACE_G_DIR)/test_jobs.txt)
	@$(call trace_g_jobs,$(TRACE_G_DESIGN),$(TRACE_G_DIR)/late,$(TRACE_G_PLANTED_RUN),$(TRACE_G_DIR)/test_jobs.txt)
	@$(call trace_g_jobs,$(TRACE_G_REFERENCE),$(TRACE_G_DIR)/metal,$(TRACE_G_PLANTED_RUN),$(TRACE_G_DIR)/test_jobs.txt)
	$(call trace_g_run,$(TRACE_G_DIR)/test_jobs.txt)
	@echo "g-trace-compare-test: revision G as built must pass"
	$(TRACE_G_COMPARE) $(TRACE_G_DIR)/metal $(TRACE_G_DIR)/g $(TRACE_G_PLANTED_RUN) \
		--cases $(TRACE_G_REFERENCE_CASES) $(TRACE_G_CASES)
	@echo "g-trace-compare-test: $(notdir $(TRACE_G_FAULT)) in revision G must fail"
	@status=0; $(TRACE_G_COMPARE) $(TRACE_G_DIR)/metal $(TRACE_G_DIR)/late $(TRACE_G_PLANTED_RUN) || status=$$?; \
	test $$status -eq 1 || { echo "g-trace-compare-test: FAIL, the compare exited $$status on $(notdir $(TRACE_G_FAULT)), not 1"; exit 1; }
	@for plant in $(TRACE_G_PLANTS); do \
		folder=$(TRACE_G_DIR)/planted/$$plant; rm -rf $$folder && mkdir -p $$folder; \
		cp $(TRACE_G_DIR)/g/$(TRACE_G_PLANTED_RUN).log $$folder/; \
		$(TRACE_G_PLANT) $(TRACE_G_DIR)/g/$(TRACE_G_PLANTED_RUN).trace > $$folder/$(TRACE_G_PLANTED_RUN).trace || \
			{ echo "g-trace-compare-test: FAIL, no ID readback in $(TRACE_G_PLANTED_RUN) that $$plant can change"; exit 1; }; \
		echo "g-trace-compare-test: $$plant must fail"; \
		status=0; $(TRACE_G_COMPARE) $(TRACE_G_DIR)/metal $$folder $(TRACE_G_PLANTED_RUN) || status=$$?; \
		test $$status -eq 1 || { echo "g-trace-compare-test: FAIL, the compare exited $$status on $$plant, not 1"; exit 1; }; \
	done
	@echo "g-trace-compare-test: a changed stimulus of $(TRACE_G_PLANTED_RUN) must fail"
	@rm -rf $(TRACE_G_DIR)/planted/cases && cp -r $(TRACE_G_CASES) $(TRACE_G_DIR)/planted/cases
	@sed -i '1s/.$$/x/' $(TRACE_G_DIR)/planted/cases/$(TRACE_G_PLANTED_RUN).stim
	@status=0; $(TRACE_G_COMPARE) $(TRACE_G_DIR)/metal $(TRACE_G_DIR)/g $(TRACE_G_PLANTED_RUN) \
		--cases $(TRACE_G_REFERENCE_CASES) $(TRACE_G_DIR)/planted/cases || status=$$?; \
	test $$status -eq 2 || { echo "g-trace-compare-test: FAIL, the compare exited $$status on a changed stimulus, not 2"; exit 1; }
	@echo "g-trace-compare-test: PASS, the late readbacks, the planted trace changes ($(TRACE_G_PLANTS)) and a changed stimulus fail the compare"

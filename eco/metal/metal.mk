# Metal revision 2: read clear of ERRORS and ID revision 2

METAL_ROOT   ?= $(BUILD)/metal
METAL_DESIGN := eco/metal/design.json
METAL_PATCH  := patch -p1 --batch --fuzz=0 --no-backup-if-mismatch
METAL_PERIOD := +period_ns=8.87784

# Files that the patches change, and the design's files with the copies under METAL_ROOT
METAL_RTL    = $(shell sed -n 's,^+++ b/,,p' eco/metal/rtl.patch)
METAL_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))")
METAL_RTL_FILES = $(patsubst build/metal/%,$(METAL_ROOT)/%,$(METAL_FILES))
METAL_BENCH  = $(METAL_ROOT)/tb/bragg_tb.sv
METAL_CASES  = $(METAL_ROOT)/cases/revision_b

# Cases that the patched model changes, and the workload's, which reads only CELLS
METAL_CHANGES := configuration.rec bad_record.rec framing.rec clearing.rec clearing.stim
METAL_LOCKED  := workload.stim workload.rec

# Runs that each fault goes through
METAL_FAULTS     = $(basename $(notdir $(wildcard tests/faults/metal/*.patch)))
METAL_FAULT_RUNS ?= configuration clearing clear_on_read

METAL_BENCH_VARS = DESIGN=$(METAL_DESIGN) BENCH_FILES=$(METAL_BENCH) BENCH_CASES=$(METAL_CASES)/ BENCH_PERIOD=$(METAL_PERIOD)
METAL_UNIT_VARS = DESIGN=$(METAL_DESIGN) BENCH_TOP=tb_registers BENCH_FILES=tests/unit/metal/tb_registers.sv \
	BENCH_MODELS= BENCH_CELL_MODELS= BENCH_RUNS=registers BENCH_CASES=none/

.PHONY: metal-copies metal-copies-test metal-cases metal-cases-test metal-bench metal-unit metal-faults-test

# Apply a patch to a folder after a dry run, with the patch and the folder as arguments
METAL_APPLY = sh -c 'echo "metal-copies: applying $$0 in $$1"; \
	$(METAL_PATCH) --dry-run -d "$$1" < "$$0" > "$$1/patch.log" 2>&1 || \
	{ cat "$$1/patch.log"; echo "metal-copies: FAIL $$0 does not apply"; exit 1; }; \
	$(METAL_PATCH) -d "$$1" < "$$0"'

# Copy the changed RTL, the model and the testbench, then patch the copies
metal-copies:
	@test -n "$(METAL_RTL)" || { echo "metal-copies: FAIL eco/metal/rtl.patch names no file"; exit 1; }
	rm -rf $(METAL_ROOT)/rtl $(METAL_ROOT)/model $(METAL_ROOT)/tb
	mkdir -p $(METAL_ROOT)/rtl $(METAL_ROOT)/tb
	cp $(METAL_RTL) $(METAL_ROOT)/rtl/
	tar -c --exclude=__pycache__ model | tar -x -C $(METAL_ROOT)
	cp tb/bragg_tb.sv $(METAL_ROOT)/tb/
	@$(METAL_APPLY) eco/metal/rtl.patch $(METAL_ROOT)
	@$(METAL_APPLY) eco/metal/model.patch $(METAL_ROOT)
ifneq ($(wildcard eco/metal/tb.patch),)
	@$(METAL_APPLY) eco/metal/tb.patch $(METAL_ROOT)
else
	@echo "metal-copies: no eco/metal/tb.patch, the testbench is copied unchanged"
endif
	@echo "metal-copies: $(METAL_RTL) and the model patched in $(METAL_ROOT)"

# Show the dry run refusing the RTL patch on a base whose count line has changed
metal-copies-test:
	rm -rf $(METAL_ROOT)/copies_test && mkdir -p $(METAL_ROOT)/copies_test/rtl
	cp $(METAL_RTL) $(METAL_ROOT)/copies_test/rtl/
	sed -i 's/errors <= errors + /errors <= errors - /' $(METAL_ROOT)/copies_test/rtl/bragg_ingest_registers.sv
	status=0; $(METAL_APPLY) eco/metal/rtl.patch $(METAL_ROOT)/copies_test > $(METAL_ROOT)/copies_test.log 2>&1 || status=$$?; \
		cat $(METAL_ROOT)/copies_test.log; test $$status -eq 1
	grep -q "metal-copies: FAIL eco/metal/rtl.patch does not apply" $(METAL_ROOT)/copies_test.log
	cmp -s rtl/bragg_ingest.sv $(METAL_ROOT)/copies_test/rtl/bragg_ingest.sv
	@echo "test: the RTL patch was refused on a changed base, and no file of the copy was patched"

# Regenerate every case of revision B with the patched model, then compare them with the committed ones
metal-cases: metal-copies
	rm -rf $(METAL_CASES)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $(METAL_ROOT)/model/gen_cases.py --revision b --out $(METAL_CASES) \
		> $(METAL_ROOT)/gen_cases.log 2>&1 || { tail -5 $(METAL_ROOT)/gen_cases.log; exit 1; }
	grep '^gen_cases: [a-z_]*: [0-9]* entries' $(METAL_ROOT)/gen_cases.log
	python3 eco/metal/case_changes.py tests/cases/revision_b $(METAL_CASES) --changes $(METAL_CHANGES) --locked $(METAL_LOCKED)

# Show the comparison refusing a workload record with one changed digit
metal-cases-test:
	test -f $(METAL_CASES)/workload.rec || { echo "metal-cases-test: run metal-cases first"; exit 1; }
	rm -rf $(METAL_ROOT)/cases_test && cp -r $(METAL_CASES) $(METAL_ROOT)/cases_test
	sed -i '2s/.$$/x/' $(METAL_ROOT)/cases_test/workload.rec
	status=0; python3 eco/metal/case_changes.py tests/cases/revision_b $(METAL_ROOT)/cases_test --changes $(METAL_CHANGES) \
		--locked $(METAL_LOCKED) > $(METAL_ROOT)/cases_test.log || status=$$?; cat $(METAL_ROOT)/cases_test.log; test $$status -eq 1
	grep -q "workload.rec changed, and the locked power workload" $(METAL_ROOT)/cases_test.log
	@echo "test: the case comparison refused a changed workload record"

# Every run of the patched design, and the register file's own testbench
metal-bench:
	$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$(METAL_RTL_FILES)" BENCH_DIR=$(METAL_ROOT)/bench

metal-unit:
	$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$(METAL_ROOT)/rtl/bragg_ingest_registers.sv \
		BENCH_DIR=$(METAL_ROOT)/unit

# Each planted fault in a copy of the patched RTL must fail a run
# A fault counts as caught only when a run that the testbench built and
# started fails, never on a build error.
metal-faults-test:
	@test -n "$(METAL_FAULTS)" || { echo "metal-faults-test: FAIL no fault in tests/faults/metal"; exit 1; }
	@test -f $(METAL_CASES)/clearing.rec -a -f $(METAL_BENCH) || { echo "metal-faults-test: FAIL run metal-cases first"; exit 1; }
	@echo "metal-faults-test: the patched design without a fault"
	@$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$(METAL_RTL_FILES)" BENCH_DIR=$(METAL_ROOT)/faults/none/bench \
		BENCH_RUNS="$(METAL_FAULT_RUNS)"
	@$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$(METAL_ROOT)/rtl/bragg_ingest_registers.sv \
		BENCH_DIR=$(METAL_ROOT)/faults/none/unit
	@missed=""; for fault in $(METAL_FAULTS); do \
		scratch=$(METAL_ROOT)/faults/$$fault; \
		rm -rf $$scratch && mkdir -p $$scratch/build/metal && cp -r $(METAL_ROOT)/rtl $$scratch/build/metal/; \
		$(METAL_PATCH) --dry-run -d $$scratch < tests/faults/metal/$$fault.patch > $$scratch/patch.log 2>&1 && \
			$(METAL_PATCH) -d $$scratch < tests/faults/metal/$$fault.patch >> $$scratch/patch.log 2>&1 || \
			{ cat $$scratch/patch.log; echo "metal-faults-test: FAIL $$fault does not apply"; exit 1; }; \
		files=$$(echo "$(METAL_FILES)" | sed "s,build/metal/,$$scratch/build/metal/,g"); \
		echo "metal-faults-test: $$fault"; \
		$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$$files" BENCH_DIR=$$scratch/bench \
			BENCH_RUNS="$(METAL_FAULT_RUNS)" > $$scratch/bench.log 2>&1; \
		$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$$scratch/build/metal/rtl/bragg_ingest_registers.sv \
			BENCH_DIR=$$scratch/unit >> $$scratch/bench.log 2>&1; \
		grep '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log | sed "s,^bench:,metal-faults-test:   $$fault:,"; \
		runs=$$(grep -c '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log); \
		test $$runs -eq $(words $(METAL_FAULT_RUNS) registers) || \
			{ tail -5 $$scratch/bench.log; echo "metal-faults-test: FAIL $$fault did not run every testbench"; exit 1; }; \
		if grep -q '^bench: .* FAILED in' $$scratch/bench.log; then \
			echo "metal-faults-test: $$fault caught by $$(sed -n 's,^bench: \(.*\) FAILED in.*,\1,p' $$scratch/bench.log | paste -sd ' ')"; \
		else \
			echo "metal-faults-test: $$fault MISSED by every run"; missed="$$missed $$fault"; \
		fi; \
	done; \
	test -z "$$missed" || { echo "metal-faults-test: FAIL missed:$$missed"; exit 1; }; \
	echo "metal-faults-test: PASS, $(words $(METAL_FAULTS)) faults caught"

# Revision G testbench, cases and planted faults

G_BENCH_ROOT := $(BUILD)/bragg_g/bench
G_DESIGN     := design_g.json
G_PATCH      := patch -p1 --batch --fuzz=0 --no-backup-if-mismatch
G_PERIOD     := +period_ns=8.87784
G_BENCH       = $(G_BENCH_ROOT)/tb/bragg_tb.sv
G_CASES       = $(G_BENCH_ROOT)/cases/revision_b

# Files and macros of the design, read when a target runs
G_KEY        = python3 -c "import json, sys; print(' '.join(json.load(open('$(G_DESIGN)'))[sys.argv[1]]))"
G_FILES      = $(shell $(G_KEY) files 2>/dev/null)
G_MACROS     = $(shell $(G_KEY) macros 2>/dev/null)
G_REGISTERS  = $(filter %/bragg_ingest_registers.sv,$(G_FILES))

# Cases that the patched model changes or adds, and the locked workload with the beats that it sends
G_NEW     := clearing.stim clearing.rec pattern_halves.stim pattern_halves.rec pattern_resets.stim pattern_resets.rec
G_CHANGES := configuration.rec bad_record.rec framing.rec $(G_NEW)
G_LOCKED  := workload.stim workload.rec beats.hex

# Runs that each fault goes through, besides the register file's testbench
G_FAULTS     = $(basename $(notdir $(wildcard tests/faults/revision_g/*.patch)))
G_FAULT_RUNS ?= configuration clearing clear_on_read pattern_halves pattern_resets

G_BENCH_VARS = DESIGN=$(G_DESIGN) MACROS="$(G_MACROS)" BENCH_FILES=$(G_BENCH) BENCH_CASES=$(G_CASES)/ \
	BENCH_PERIOD=$(G_PERIOD)
G_UNIT_VARS = DESIGN=$(G_DESIGN) BENCH_TOP=tb_registers BENCH_FILES=tests/unit/revision_g/tb_registers.sv \
	BENCH_MODELS= BENCH_CELL_MODELS= BENCH_RUNS=registers BENCH_CASES=none/

.PHONY: g-copies g-copies-test g-cases g-cases-test g-bench g-unit g-faults-test g-design

# Apply a patch to a folder after a dry run, with the patch and the folder as arguments
G_APPLY = sh -c 'echo "g-copies: applying $$0 in $$1"; \
	$(G_PATCH) --dry-run -d "$$1" < "$$0" > "$$1/patch.log" 2>&1 || \
	{ cat "$$1/patch.log"; echo "g-copies: FAIL $$0 does not apply"; exit 1; }; \
	$(G_PATCH) -d "$$1" < "$$0"'

# Fail where a new case is missing or empty, with the cases' folder as argument
G_NEW_CHECK = sh -c 'missing=""; for name in $(G_NEW); do test -s "$$0/$$name" || missing="$$missing $$name"; done; \
	test -z "$$missing" || { echo "g-cases: FAIL new cases missing from $$0:$$missing"; exit 1; }; \
	echo "g-cases: PASS $(words $(G_NEW)) new case files in $$0"'

g-design:
	@test -f $(G_DESIGN) || { echo "g-design: FAIL no $(G_DESIGN)"; exit 1; }
	@test -n "$(G_REGISTERS)" || { echo "g-design: FAIL $(G_DESIGN) names no register file"; exit 1; }

# Copy the model and the testbench, then apply metal revision 2's patches and revision G's
g-copies:
	rm -rf $(G_BENCH_ROOT)/model $(G_BENCH_ROOT)/tb
	mkdir -p $(G_BENCH_ROOT)/tb
	tar -c --exclude=__pycache__ model | tar -x -C $(G_BENCH_ROOT)
	cp tb/bragg_tb.sv $(G_BENCH_ROOT)/tb/
	@$(G_APPLY) eco/metal/model.patch $(G_BENCH_ROOT)
	@$(G_APPLY) tests/revision_g/model.patch $(G_BENCH_ROOT)
	@$(G_APPLY) eco/metal/tb.patch $(G_BENCH_ROOT)
	@$(G_APPLY) tests/revision_g/tb.patch $(G_BENCH_ROOT)
	@echo "g-copies: model and testbench patched in $(G_BENCH_ROOT)"

# Show the dry run refusing revision G's model patch on a model without metal revision 2's
g-copies-test:
	rm -rf $(G_BENCH_ROOT)/copies_test && mkdir -p $(G_BENCH_ROOT)/copies_test
	tar -c --exclude=__pycache__ model | tar -x -C $(G_BENCH_ROOT)/copies_test
	status=0; $(G_APPLY) tests/revision_g/model.patch $(G_BENCH_ROOT)/copies_test > $(G_BENCH_ROOT)/copies_test.log 2>&1 \
		|| status=$$?; cat $(G_BENCH_ROOT)/copies_test.log; test $$status -eq 1
	grep -q "g-copies: FAIL tests/revision_g/model.patch does not apply" $(G_BENCH_ROOT)/copies_test.log
	diff -r -x __pycache__ model $(G_BENCH_ROOT)/copies_test/model
	@echo "g-copies-test: PASS, the model patch was refused on a base without metal revision 2's, and no file was patched"

# Regenerate revision B's cases with the patched model, then compare them with the committed ones
g-cases: g-copies
	rm -rf $(G_CASES)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $(G_BENCH_ROOT)/model/gen_cases.py --revision b --out $(G_CASES) \
		> $(G_BENCH_ROOT)/gen_cases.log 2>&1 || { tail -5 $(G_BENCH_ROOT)/gen_cases.log; exit 1; }
	grep '^gen_cases: [a-z_]*: [0-9]* entries\|^gen_cases: note: pattern' $(G_BENCH_ROOT)/gen_cases.log
	python3 eco/metal/case_changes.py tests/cases/revision_b $(G_CASES) --changes $(G_CHANGES) --locked $(G_LOCKED)
	@$(G_NEW_CHECK) $(G_CASES)

# Show the comparison refusing one changed beat of the workload, and the check refusing a missing pattern case
g-cases-test:
	@test -f $(G_CASES)/pattern_halves.rec || { echo "g-cases-test: FAIL run g-cases first"; exit 1; }
	rm -rf $(G_BENCH_ROOT)/cases_test && cp -r $(G_CASES) $(G_BENCH_ROOT)/cases_test
	sed -i '2s/.$$/x/' $(G_BENCH_ROOT)/cases_test/beats.hex
	status=0; python3 eco/metal/case_changes.py tests/cases/revision_b $(G_BENCH_ROOT)/cases_test --changes $(G_CHANGES) \
		--locked $(G_LOCKED) > $(G_BENCH_ROOT)/cases_test.log || status=$$?; cat $(G_BENCH_ROOT)/cases_test.log; \
		test $$status -eq 1
	grep -q "beats.hex changed, and the locked power workload" $(G_BENCH_ROOT)/cases_test.log
	rm -rf $(G_BENCH_ROOT)/cases_test && cp -r $(G_CASES) $(G_BENCH_ROOT)/cases_test
	rm $(G_BENCH_ROOT)/cases_test/pattern_resets.rec
	status=0; $(G_NEW_CHECK) $(G_BENCH_ROOT)/cases_test > $(G_BENCH_ROOT)/cases_test.log || status=$$?; \
		cat $(G_BENCH_ROOT)/cases_test.log; test $$status -eq 1
	grep -q "g-cases: FAIL new cases missing from .*: pattern_resets.rec$$" $(G_BENCH_ROOT)/cases_test.log
	rm -rf $(G_BENCH_ROOT)/cases_short_wrap
	status=0; OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $(G_BENCH_ROOT)/model/gen_cases.py --revision b \
		--spoil short_wrap --out $(G_BENCH_ROOT)/cases_short_wrap > $(G_BENCH_ROOT)/cases_short_wrap.log 2>&1 \
		|| status=$$?; tail -1 $(G_BENCH_ROOT)/cases_short_wrap.log; test $$status -eq 1
	grep -q "RuntimeError: pattern_halves cell 800: .* leaves\\? the records unchanged" $(G_BENCH_ROOT)/cases_short_wrap.log
	@echo "g-cases-test: PASS, a changed workload beat, a missing pattern case and a load that no record shows were refused"

# Every run of the design, and the register file's own testbench
g-bench: g-design
	@test -f $(G_CASES)/pattern_halves.rec -a -f $(G_BENCH) || { echo "g-bench: FAIL run g-cases first"; exit 1; }
	$(MAKE) --no-print-directory bench $(G_BENCH_VARS) RTL_FILES="$(G_FILES)" BENCH_DIR=$(G_BENCH_ROOT)/run

g-unit: g-design
	$(MAKE) --no-print-directory bench $(G_UNIT_VARS) RTL_FILES=$(G_REGISTERS) BENCH_DIR=$(G_BENCH_ROOT)/unit

# Each planted fault in a copy of revision G's RTL must fail a run
# A fault counts as caught only when a run that the testbench built and
# started fails, never on a build error. A patch may name a message that
# the failing runs must print, such as the assertion that a fault trips.
g-faults-test: g-design
	@test -n "$(G_FAULTS)" || { echo "g-faults-test: FAIL no fault in tests/faults/revision_g"; exit 1; }
	@test -f $(G_CASES)/pattern_halves.rec -a -f $(G_BENCH) || { echo "g-faults-test: FAIL run g-cases first"; exit 1; }
	@echo "g-faults-test: the design without a fault"
	@$(MAKE) --no-print-directory bench $(G_BENCH_VARS) RTL_FILES="$(G_FILES)" BENCH_DIR=$(G_BENCH_ROOT)/faults/none/bench \
		BENCH_RUNS="$(G_FAULT_RUNS)"
	@$(MAKE) --no-print-directory bench $(G_UNIT_VARS) RTL_FILES=$(G_REGISTERS) BENCH_DIR=$(G_BENCH_ROOT)/faults/none/unit
	@missed=""; for fault in $(G_FAULTS); do \
		patch_file=tests/faults/revision_g/$$fault.patch; \
		scratch=$(G_BENCH_ROOT)/faults/$$fault; \
		rm -rf $$scratch && mkdir -p $$scratch/rtl && cp -r rtl/revision_g $$scratch/rtl/; \
		$(G_PATCH) --dry-run -d $$scratch < $$patch_file > $$scratch/patch.log 2>&1 && \
			$(G_PATCH) -d $$scratch < $$patch_file >> $$scratch/patch.log 2>&1 || \
			{ cat $$scratch/patch.log; echo "g-faults-test: FAIL $$fault does not apply"; exit 1; }; \
		files=$$(echo " $(G_FILES)" | sed "s, rtl/revision_g/, $$scratch/rtl/revision_g/,g"); \
		registers=$$(echo " $(G_REGISTERS)" | sed "s, rtl/revision_g/, $$scratch/rtl/revision_g/,g"); \
		echo "g-faults-test: $$fault"; \
		$(MAKE) --no-print-directory bench $(G_BENCH_VARS) RTL_FILES="$$files" BENCH_DIR=$$scratch/bench \
			BENCH_RUNS="$(G_FAULT_RUNS)" > $$scratch/bench.log 2>&1; \
		$(MAKE) --no-print-directory bench $(G_UNIT_VARS) RTL_FILES="$$registers" BENCH_DIR=$$scratch/unit \
			>> $$scratch/bench.log 2>&1; \
		grep '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log | sed "s,^bench:,g-faults-test:   $$fault:,"; \
		runs=$$(grep -c '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log); \
		test $$runs -eq $(words $(G_FAULT_RUNS) registers) || \
			{ tail -5 $$scratch/bench.log; echo "g-faults-test: FAIL $$fault did not run every testbench"; exit 1; }; \
		if ! grep -q '^bench: .* FAILED in' $$scratch/bench.log; then \
			echo "g-faults-test: $$fault MISSED by every run"; missed="$$missed $$fault"; continue; \
		fi; \
		caught=$$(sed -n 's,^bench: \(.*\) FAILED in.*,\1,p' $$scratch/bench.log | paste -sd ' '); \
		failing=$$(for run in $$caught; do ls $$scratch/bench/$$run.log $$scratch/unit/$$run.log 2>/dev/null; done); \
		grep -h -m 1 'BENCH FAIL\|Assertion failed' $$failing | head -3 | sed "s,^,g-faults-test:   $$fault: ,"; \
		message=$$(sed -n 's/^expected message: //p' $$patch_file); \
		if [ -n "$$message" ] && ! grep -q -- "$$message" $$failing; then \
			echo "g-faults-test: $$fault failed, but no failing run printed \"$$message\""; missed="$$missed $$fault"; \
			continue; \
		fi; \
		echo "g-faults-test: $$fault caught by $$caught$${message:+, which printed $$message}"; \
	done; \
	test -z "$$missed" || { echo "g-faults-test: FAIL missed:$$missed"; exit 1; }; \
	echo "g-faults-test: PASS, $(words $(G_FAULTS)) faults caught"

# Testbench builds and runs

BENCH_DIR ?= $(BUILD)/tb
BENCH_TOP := bragg_tb
BENCH_FILES := tb/bragg_tb.sv
BENCH_PLUSARGS = [word for entry in json.load(open('$(DESIGN)'))['bench']['plusargs'] for word in entry.split()]
BENCH_RUNS ?= $(shell python3 -c "import json; print(' '.join(word[6:] for word in $(BENCH_PLUSARGS) if word.startswith('+test=')))" 2>/dev/null)
# Folder of the design's cases, as its runs name it
BENCH_CASES ?= $(shell python3 -c "import json; print(([word[7:] for word in $(BENCH_PLUSARGS) if word.startswith('+cases=')] + ['tests/cases/'])[0])" 2>/dev/null)
BENCH_PERIOD := +period_ns=9.765625
BENCH_THREADS ?= 2
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELL_MODELS ?= $(wildcard tests/models/*.sv)

.PHONY: bench bench-4state bench-bad reset-spoiled cases model-test

# Two-state build, as the sign-off bench check makes it
$(BENCH_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(DESIGN)
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique --top-module $(BENCH_TOP) -o bench --Mdir $(BENCH_DIR)/obj \
		-j $(BENCH_THREADS) $(BENCH_MODELS) $(BENCH_CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# Every run; a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/obj/bench
	@test -n "$(BENCH_RUNS)" || { echo "bench: $(DESIGN) names no runs"; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
		start=$$(date +%s%N); \
		$< +test=$$run +cases=$(BENCH_CASES) $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | grep -v '^FIGURE ' | tail -1); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; then \
			echo "bench: $$run passed in $$seconds ms"; \
		else \
			echo "bench: $$run FAILED in $$seconds ms"; grep -m 3 'BENCH FAIL' $(BENCH_DIR)/$$run.log; failed=1; \
		fi; \
		grep '^FIGURE ' $(BENCH_DIR)/$$run.log || true; \
	done; exit $$failed

# A run against a record file with one wrong bit must fail
bench-bad: $(BENCH_DIR)/obj/bench
	@$< +test=bad_record +cases=$(BENCH_CASES) $(BENCH_PERIOD) > $(BENCH_DIR)/bad_record.log 2>&1; \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/bad_record.log; then \
		echo "bench: bad_record fails as it must:"; grep -m 1 'BENCH FAIL' $(BENCH_DIR)/bad_record.log; \
	else \
		echo "bench: bad_record passed, so the record check is broken"; exit 1; \
	fi

# Reset run against every spoiled expectation of the generator, each of which must fail
# The generator's revision follows the folder of the design's cases.
RESET_SPOILS ?= accumulation record table access trailer readback last_edge
SPOILED_DIR = $(BENCH_DIR)/spoiled/$(BENCH_REVISION)
BENCH_REVISION = $(or $(patsubst revision_%,%,$(filter revision_%,$(notdir $(patsubst %/,%,$(BENCH_CASES))))),a)

$(SPOILED_DIR)/%/reset.stim: $(wildcard model/*.py model/bragg/*.py)
	mkdir -p $(@D)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --revision $(BENCH_REVISION) --spoil $* \
		--out $(@D) > $(@D)/gen_cases.log 2>&1 || { tail -5 $(@D)/gen_cases.log; exit 1; }

reset-spoiled: $(BENCH_DIR)/obj/bench $(foreach spoil,$(RESET_SPOILS),$(SPOILED_DIR)/$(spoil)/reset.stim)
	@echo "reset-spoiled: revision $(BENCH_REVISION), cases $(BENCH_CASES), spoiled cases in $(SPOILED_DIR)"
	@failed=0; \
	$< +test=reset +cases=$(BENCH_CASES) $(BENCH_PERIOD) > $(SPOILED_DIR)/unspoiled.log 2>&1; \
	verdict=$$(grep -v '^- ' $(SPOILED_DIR)/unspoiled.log | grep -v '^FIGURE ' | tail -1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(SPOILED_DIR)/unspoiled.log; then \
		echo "reset-spoiled: the unspoiled reset run passes"; \
	else \
		echo "reset-spoiled: the unspoiled reset run FAILED"; grep -m 3 'BENCH FAIL' $(SPOILED_DIR)/unspoiled.log; failed=1; \
	fi; \
	for spoil in $(RESET_SPOILS); do \
		$< +test=reset +cases=$(SPOILED_DIR)/$$spoil/ $(BENCH_PERIOD) > $(SPOILED_DIR)/$$spoil.log 2>&1; \
		if grep -q 'BENCH FAIL' $(SPOILED_DIR)/$$spoil.log; then \
			echo "reset-spoiled: $$spoil fails as it must:"; grep -m 1 'BENCH FAIL' $(SPOILED_DIR)/$$spoil.log; \
		else \
			echo "reset-spoiled: $$spoil PASSED, so the reset run misses its wrong expectation"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0 && echo "reset-spoiled: PASS, $(words $(RESET_SPOILS)) spoiled cases refused" || \
		{ echo "reset-spoiled: FAIL"; exit 1; }

# Four-state runs, for unknown outputs after reset
bench-4state:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
		$(SIM_EXE) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -nospecify --timescale 1ns/1ps \
			--top $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) \
			+test=$$run +cases=$(BENCH_CASES) $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.4state.log 2>&1 || failed=1; \
		tail -1 $(BENCH_DIR)/$$run.4state.log; \
	done; exit $$failed

# Cases and the model's own tests
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s tests/model -v

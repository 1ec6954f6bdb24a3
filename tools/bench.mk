# Testbench builds and runs

BENCH_DIR ?= $(BUILD)/tb
BENCH_TOP := bragg_tb
BENCH_FILES := tb/bragg_tb.sv
BENCH_RUNS ?= $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('$(DESIGN)'))['bench']['plusargs']))" 2>/dev/null)
BENCH_PERIOD := +period_ns=9.765625
BENCH_THREADS ?= 2
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(foreach macro,$(MACROS),$(SRAM_MODELS)/$(macro).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CELL_MODELS ?= $(wildcard tests/models/*.sv)

.PHONY: bench bench-4state bench-bad cases model-test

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
		$< +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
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
	@$< +test=bad_record $(BENCH_PERIOD) > $(BENCH_DIR)/bad_record.log 2>&1; \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/bad_record.log; then \
		echo "bench: bad_record fails as it must:"; grep -m 1 'BENCH FAIL' $(BENCH_DIR)/bad_record.log; \
	else \
		echo "bench: bad_record passed, so the record check is broken"; exit 1; \
	fi

# Four-state runs, for unknown outputs after reset
bench-4state:
	@failed=0; for run in $(BENCH_RUNS); do \
		$(SIM_EXE) sim -nospecify --timescale 1ns/1ps --top $(BENCH_TOP) $(BENCH_MODELS) $(BENCH_CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) \
			+test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.4state.log 2>&1 || failed=1; \
		tail -1 $(BENCH_DIR)/$$run.4state.log; \
	done; exit $$failed

# Cases and the model's own tests
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m unittest discover -s tests/model -v

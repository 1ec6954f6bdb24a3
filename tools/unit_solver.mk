# Solver unit bench

UNIT_SOLVER_COMMON = rtl/bragg_solver_cordic.sv rtl/bragg_solver_mac.sv rtl/bragg_clock_gate.sv \
	tests/models/sg13g2_slgcp_1.sv tests/unit/solver/bragg_solver_tb.sv

# Model checks, vectors and bench runs of one solver revision
# Arguments: target name, work folder, folder of the solver and scan RTL, model revision.
define unit_solver_recipe
	mkdir -p $(2)
	python3 tests/unit/solver/check_model.py --revision $(4)
	if python3 tests/unit/solver/check_model.py --revision $(4) --offset 5 > $(2)/check_model_offset.log; then \
		echo "$(1): the model check passed a pattern table turned by 5 degrees"; exit 1; fi
	@echo "$(1): the model check fails on a turned pattern table, as it must"
	python3 tests/unit/solver/make_vectors.py $(2)/vectors --revision $(4)
	python3 tests/unit/solver/make_vectors.py $(2)/spoiled --revision $(4) --spoil > /dev/null
	$(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_tb \
		$(3)/bragg_solver.sv $(3)/bragg_solver_scan.sv $(UNIT_SOLVER_COMMON) \
		+vectors=$(2)/vectors/solver_vectors.hex > $(2)/bench.log 2>&1 \
		|| { tail -20 $(2)/bench.log; echo "$(1): bench failed"; exit 1; }
	tail -1 $(2)/bench.log | grep -qx 'BENCH PASS' || { tail -20 $(2)/bench.log; exit 1; }
	grep '^solver:' $(2)/bench.log | tail -4
	if $(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_tb \
		$(3)/bragg_solver.sv $(3)/bragg_solver_scan.sv $(UNIT_SOLVER_COMMON) \
		+vectors=$(2)/spoiled/solver_vectors.hex > $(2)/spoiled.log 2>&1 \
		&& tail -1 $(2)/spoiled.log | grep -qx 'BENCH PASS'; then \
		echo "$(1): bench passed on spoiled expectations"; exit 1; fi
	@echo "$(1): bench fails on spoiled expectations, as it must"
	@echo "$(1): PASS"
endef

.PHONY: unit-solver unit-solver-b

# Released solver
unit-solver:
	$(call unit_solver_recipe,unit-solver,$(BUILD)/solver,rtl,a)

# Revision B's solver against the revised model
unit-solver-b:
	$(call unit_solver_recipe,unit-solver-b,$(BUILD)/bragg_b/solver,rtl/revision_b,b)

# Solver against the double-precision MUSIC of the bearing accuracy check
# The vectors hold the sea cases' bins in which the count rule chose two sources and the reference keeps one
# minimum. The tolerance is the one-degree loss limit of revision B (verification, Bearing accuracy).
UNIT_SOLVER_REFERENCE_DIR = $(BUILD)/solver_reference
UNIT_SOLVER_REFERENCE_VECTORS = $(UNIT_SOLVER_REFERENCE_DIR)/vectors/solver_vectors.hex
UNIT_SOLVER_REFERENCE_TOLERANCE = 1
UNIT_SOLVER_BENCH = rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv tests/unit/solver/bragg_solver_tb.sv

# Solver files of the design unless given, and release 1.2's own, which keep the false second bearings
SOLVER_FILES ?= $(filter %/bragg_solver.sv %/bragg_solver_scan.sv %/bragg_solver_mac.sv %/bragg_solver_cordic.sv,$(RTL_FILES))
UNIT_SOLVER_RELEASED_FILES = rtl/bragg_solver.sv rtl/bragg_solver_scan.sv rtl/bragg_solver_mac.sv rtl/bragg_solver_cordic.sv

$(UNIT_SOLVER_REFERENCE_VECTORS): tests/unit/solver/make_reference_vectors.py model/bearing_accuracy.py model/gen_cases.py \
		$(wildcard model/bragg/*.py)
	mkdir -p $(@D)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 tests/unit/solver/make_reference_vectors.py $(@D) \
		--tolerance $(UNIT_SOLVER_REFERENCE_TOLERANCE) > $(@D)/make_reference_vectors.log 2>&1 \
		|| { cat $(@D)/make_reference_vectors.log; exit 1; }
	cat $(@D)/make_reference_vectors.log

# Bench run of the reference vectors; a run passes when it exits 0 and its last line is BENCH PASS
# Arguments: target name, solver files, log file.
define unit_solver_reference_run
	@test -n "$(strip $(2))" || { echo "$(1): no solver files"; exit 1; }
	@echo "$(1): $(strip $(2))"
	@$(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_tb $(2) $(UNIT_SOLVER_BENCH) \
		+vectors=$(UNIT_SOLVER_REFERENCE_VECTORS) +tolerance=$(UNIT_SOLVER_REFERENCE_TOLERANCE) > $(3) 2>&1 \
		|| echo "simulator exit status $$?" >> $(3)
	@grep 'solver: ' $(3) || { tail -20 $(3); echo "$(1): the bench did not run"; exit 1; }
endef

.PHONY: unit-solver-reference unit-solver-reference-files

# The design's solver files, then release 1.2's, which must fail
unit-solver-reference: $(UNIT_SOLVER_REFERENCE_VECTORS)
	$(call unit_solver_reference_run,$@,$(SOLVER_FILES),$(UNIT_SOLVER_REFERENCE_DIR)/bench.log)
	@tail -1 $(UNIT_SOLVER_REFERENCE_DIR)/bench.log | grep -qx 'BENCH PASS' || { echo "$@: FAIL"; exit 1; }
	$(call unit_solver_reference_run,$@,$(UNIT_SOLVER_RELEASED_FILES),$(UNIT_SOLVER_REFERENCE_DIR)/released.log)
	@if tail -1 $(UNIT_SOLVER_REFERENCE_DIR)/released.log | grep -qx 'BENCH PASS'; then \
		echo "$@: release 1.2's solver passed, so the bench misses its false second bearings"; exit 1; fi
	@echo "$@: release 1.2's solver misses the reference in $$(grep -c 'is not within' $(UNIT_SOLVER_REFERENCE_DIR)/released.log) bins, as it must"
	@echo "$@: PASS"

# Only the given files, for example SOLVER_FILES="rtl/bragg_solver_cordic.sv rtl/bragg_solver_mac.sv ..."
unit-solver-reference-files: $(UNIT_SOLVER_REFERENCE_VECTORS)
	$(call unit_solver_reference_run,$@,$(SOLVER_FILES),$(UNIT_SOLVER_REFERENCE_DIR)/files.log)
	@tail -1 $(UNIT_SOLVER_REFERENCE_DIR)/files.log | grep -qx 'BENCH PASS' || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS"

# Revision C's solvers on their gates, from a random start and with resets in the bearing scan
# Every run fails on an assertion, because the simulator then exits 1. The power-up run in four states
# and the reset run from a zero start go once for each solver count, the power-up run from a random
# start once for each seed.
UNIT_SOLVER_GATE_DIR = $(BUILD)/bragg_c/solver_gate
UNIT_SOLVER_GATE_DESIGN ?= design_c.json
UNIT_SOLVER_GATE_FILES ?= $(shell python3 -c "import json; print(' '.join(name for name in json.load(open('$(UNIT_SOLVER_GATE_DESIGN)'))['files'] if 'bragg_solver' in name))")
UNIT_SOLVER_GATE_BENCH = rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv tests/unit/solver/bragg_solver_gate_tb.sv
UNIT_SOLVER_GATE_COUNTS ?= 1 2 3
UNIT_SOLVER_GATE_SEEDS ?= $(shell seq 1 32)
UNIT_SOLVER_GATE_RANDOM = --two-state-module bragg_solver --two-state=random
UNIT_SOLVER_GATE_ZERO = --two-state-module bragg_solver --two-state=0

# One run; arguments: solver count, simulator options, log file, solver files
unit_solver_gate_run = $(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_gate_tb \
	-G NUM_SOLVERS=$(1) $(2) $(4) $(UNIT_SOLVER_GATE_BENCH) > $(3) 2>&1 && tail -1 $(3) | grep -qx 'BENCH PASS'

.PHONY: unit-solver-gate unit-solver-gate-files

# The design's solver files, then a copy whose scan history survives a reset, which must fail
unit-solver-gate: unit-solver-gate-files
	@mkdir -p $(UNIT_SOLVER_GATE_DIR)/planted
	@solver=$(filter %/bragg_solver.sv,$(UNIT_SOLVER_GATE_FILES)); \
	sed "s/scan_value_history <= '0;/scan_value_history <= scan_value_history;/" $$solver \
		> $(UNIT_SOLVER_GATE_DIR)/planted/bragg_solver.sv; \
	if cmp -s $$solver $(UNIT_SOLVER_GATE_DIR)/planted/bragg_solver.sv; then \
		echo "unit-solver-gate: the scan history's reset is not in $$solver, so nothing was planted"; exit 1; fi
	@if $(call unit_solver_gate_run,2,$(UNIT_SOLVER_GATE_ZERO) +resets,$(UNIT_SOLVER_GATE_DIR)/planted/resets.log,\
		$(filter-out %/bragg_solver.sv,$(UNIT_SOLVER_GATE_FILES)) $(UNIT_SOLVER_GATE_DIR)/planted/bragg_solver.sv); then \
		echo "unit-solver-gate: a scan history kept through reset passed"; exit 1; fi
	@echo "unit-solver-gate: a scan history kept through reset fails, as it must"
	@echo "unit-solver-gate: PASS"

# Only the given files, for example UNIT_SOLVER_GATE_FILES="rtl/bragg_solver_cordic.sv ..."
unit-solver-gate-files:
	@test -n "$(strip $(UNIT_SOLVER_GATE_FILES))" || { echo "unit-solver-gate: no solver files"; exit 1; }
	@mkdir -p $(UNIT_SOLVER_GATE_DIR)
	@echo "unit-solver-gate: $(strip $(UNIT_SOLVER_GATE_FILES))"
	@failed=0; for count in $(UNIT_SOLVER_GATE_COUNTS); do \
		log=$(UNIT_SOLVER_GATE_DIR)/solvers$$count; \
		if $(call unit_solver_gate_run,$$count,,$$log.four_state.log,$(UNIT_SOLVER_GATE_FILES)); then \
			echo "unit-solver-gate: $$count solvers, power-up in four states passed"; \
		else \
			echo "unit-solver-gate: $$count solvers, power-up in four states FAILED"; grep -m 4 'ERROR\|solver gate' $$log.four_state.log; failed=1; \
		fi; \
		if $(call unit_solver_gate_run,$$count,$(UNIT_SOLVER_GATE_ZERO) +resets,$$log.resets.log,$(UNIT_SOLVER_GATE_FILES)); then \
			echo "unit-solver-gate: $$count solvers, resets at slot cycles 2630, 2747, 3019 and 3158 passed"; \
		else \
			echo "unit-solver-gate: $$count solvers, resets in the bearing scan FAILED"; grep 'ERROR\|solver gate' $$log.resets.log | head -12; failed=1; \
		fi; \
		seeds=""; for seed in $(UNIT_SOLVER_GATE_SEEDS); do \
			$(call unit_solver_gate_run,$$count,--seed $$seed $(UNIT_SOLVER_GATE_RANDOM):$$seed,$$log.seed$$seed.log,$(UNIT_SOLVER_GATE_FILES)) \
				|| seeds="$$seeds $$seed"; \
		done; \
		if [ -z "$$seeds" ]; then \
			echo "unit-solver-gate: $$count solvers, power-up from $(words $(UNIT_SOLVER_GATE_SEEDS)) random starts passed"; \
		else \
			echo "unit-solver-gate: $$count solvers, power-up from a random start FAILED with seeds$$seeds"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0 || { echo "unit-solver-gate: FAIL, logs in $(UNIT_SOLVER_GATE_DIR)"; exit 1; }

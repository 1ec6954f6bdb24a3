# Solver unit bench

UNIT_SOLVER_DIR = $(BUILD)/solver
UNIT_SOLVER_SIM = $(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_tb \
	rtl/bragg_solver.sv rtl/bragg_solver_cordic.sv rtl/bragg_solver_mac.sv rtl/bragg_solver_scan.sv \
	rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv tests/unit/solver/bragg_solver_tb.sv

.PHONY: unit-solver
unit-solver:
	mkdir -p $(UNIT_SOLVER_DIR)
	python3 tests/unit/solver/check_model.py
	if python3 tests/unit/solver/check_model.py --offset 5 > $(UNIT_SOLVER_DIR)/check_model_offset.log; then \
		echo "unit-solver: the model check passed a pattern table turned by 5 degrees"; exit 1; fi
	@echo "unit-solver: the model check fails on a turned pattern table, as it must"
	python3 tests/unit/solver/make_vectors.py $(UNIT_SOLVER_DIR)/vectors
	python3 tests/unit/solver/make_vectors.py $(UNIT_SOLVER_DIR)/spoiled --spoil > /dev/null
	$(UNIT_SOLVER_SIM) +vectors=$(UNIT_SOLVER_DIR)/vectors/solver_vectors.hex > $(UNIT_SOLVER_DIR)/bench.log 2>&1 \
		|| { tail -20 $(UNIT_SOLVER_DIR)/bench.log; echo "unit-solver: bench failed"; exit 1; }
	tail -1 $(UNIT_SOLVER_DIR)/bench.log | grep -qx 'BENCH PASS' || { tail -20 $(UNIT_SOLVER_DIR)/bench.log; exit 1; }
	grep '^solver:' $(UNIT_SOLVER_DIR)/bench.log | tail -4
	if $(UNIT_SOLVER_SIM) +vectors=$(UNIT_SOLVER_DIR)/spoiled/solver_vectors.hex > $(UNIT_SOLVER_DIR)/spoiled.log 2>&1 \
		&& tail -1 $(UNIT_SOLVER_DIR)/spoiled.log | grep -qx 'BENCH PASS'; then \
		echo "unit-solver: bench passed on spoiled expectations"; exit 1; fi
	@echo "unit-solver: bench fails on spoiled expectations, as it must"
	@echo "unit-solver: PASS"

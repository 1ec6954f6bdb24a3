# Solver unit bench on the patched design of bragg_scan

SCAN_UNIT_DIR = $(SCAN_WORK)/unit
SCAN_UNIT_SIM = cd $(SCAN_SRC) && $(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps --top bragg_solver_tb \
	rtl/bragg_solver.sv rtl/bragg_solver_cordic.sv rtl/bragg_solver_mac.sv rtl/bragg_solver_scan.sv \
	rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv tests/unit/solver/bragg_solver_tb.sv

.PHONY: scan-unit
scan-unit: scan-src
	mkdir -p $(SCAN_UNIT_DIR)
	cd $(SCAN_SRC) && python3 tests/unit/solver/check_model.py
	cd $(SCAN_SRC) && python3 tests/unit/solver/make_vectors.py $(SCAN_UNIT_DIR)/vectors
	cd $(SCAN_SRC) && python3 tests/unit/solver/make_vectors.py $(SCAN_UNIT_DIR)/spoiled --spoil > /dev/null
	$(SCAN_UNIT_SIM) +vectors=$(SCAN_UNIT_DIR)/vectors/solver_vectors.hex > $(SCAN_UNIT_DIR)/bench.log 2>&1 \
		|| { tail -20 $(SCAN_UNIT_DIR)/bench.log; echo "scan-unit: bench failed"; exit 1; }
	tail -1 $(SCAN_UNIT_DIR)/bench.log | grep -qx 'BENCH PASS' || { tail -20 $(SCAN_UNIT_DIR)/bench.log; exit 1; }
	grep '^solver:' $(SCAN_UNIT_DIR)/bench.log | tail -4
	if $(SCAN_UNIT_SIM) +vectors=$(SCAN_UNIT_DIR)/spoiled/solver_vectors.hex > $(SCAN_UNIT_DIR)/spoiled.log 2>&1 \
		&& tail -1 $(SCAN_UNIT_DIR)/spoiled.log | grep -qx 'BENCH PASS'; then \
		echo "scan-unit: bench passed on spoiled expectations"; exit 1; fi
	@echo "scan-unit: bench fails on spoiled expectations, as it must"
	@echo "scan-unit: PASS"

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

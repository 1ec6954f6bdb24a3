# Ingest unit bench, run by Verilator

UNIT_INGEST_DIR ?= build/unit_ingest
UNIT_INGEST_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_INGEST_FILES := \
	tests/unit/ingest/tb_ingest.sv \
	tests/models/sg13g2_slgcp_1.sv \
	rtl/bragg_ingest.sv \
	rtl/bragg_ingest_registers.sv \
	rtl/bragg_ingest_window.sv \
	rtl/bragg_sram_256x32.sv \
	rtl/bragg_clock_gate.sv \
	rtl/bragg_reset_sync.sv \
	$(UNIT_INGEST_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_INGEST_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-ingest
unit-ingest:
	python3 tests/unit/ingest/vectors.py $(UNIT_INGEST_DIR)/vectors
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module tb_ingest -Mdir $(UNIT_INGEST_DIR)/obj $(UNIT_INGEST_FILES)
	$(UNIT_INGEST_DIR)/obj/Vtb_ingest +vectors=$(UNIT_INGEST_DIR)/vectors | tee $(UNIT_INGEST_DIR)/run.log
	grep -qx 'BENCH PASS' $(UNIT_INGEST_DIR)/run.log
	! grep -q 'BENCH FAIL' $(UNIT_INGEST_DIR)/run.log
	@echo "unit-ingest: a spoiled model word must fail the bench"
	$(UNIT_INGEST_DIR)/obj/Vtb_ingest +vectors=$(UNIT_INGEST_DIR)/vectors +spoil > $(UNIT_INGEST_DIR)/spoiled.log || true
	grep -q 'BENCH FAIL' $(UNIT_INGEST_DIR)/spoiled.log
	! grep -qx 'BENCH PASS' $(UNIT_INGEST_DIR)/spoiled.log
	@echo "unit-ingest: PASS"

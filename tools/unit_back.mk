# Search, control and output unit benches

UNIT_BACK_DIR = $(BUILD)/back
UNIT_BACK_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_BACK_MEMORY = rtl/bragg_sram_512x64.sv rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv \
	$(UNIT_BACK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(UNIT_BACK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_BACK_SIM = $(SIM_EXE) sim --threads 1 --build-threads 2 --timescale 1ns/1ps +define+FUNCTIONAL
UNIT_BACK_SEARCH = $(UNIT_BACK_SIM) --top search_tb rtl/bragg_search.sv $(UNIT_BACK_MEMORY) tests/unit/back/search_tb.sv
UNIT_BACK_OUTPUT = $(UNIT_BACK_SIM) --top output_tb rtl/bragg_output.sv tests/unit/back/output_tb.sv
UNIT_BACK_CONTROL = $(UNIT_BACK_SIM) --top control_tb rtl/bragg_control.sv rtl/bragg_search.sv rtl/bragg_output.sv \
	$(UNIT_BACK_MEMORY) tests/unit/back/solver_stub.sv tests/unit/back/control_tb.sv

# Run one bench into a log, which must end with BENCH PASS
define unit_back_run
	$(2) > $(UNIT_BACK_DIR)/$(1).log 2>&1 || { tail -20 $(UNIT_BACK_DIR)/$(1).log; echo "unit-back: $(1) failed"; exit 1; }
	tail -1 $(UNIT_BACK_DIR)/$(1).log | grep -qx 'BENCH PASS' || { echo "unit-back: $(1) did not end with BENCH PASS"; exit 1; }
	grep -v '^BENCH' $(UNIT_BACK_DIR)/$(1).log | tail -1

endef

# Run one bench on spoiled expectations, which must fail
define unit_back_spoil
	if $(2) > $(UNIT_BACK_DIR)/$(1).log 2>&1 && tail -1 $(UNIT_BACK_DIR)/$(1).log | grep -qx 'BENCH PASS'; then \
		echo "unit-back: $(1) passed on spoiled expectations"; exit 1; fi
	@echo "unit-back: $(1) fails as it must"

endef

.PHONY: unit-back
unit-back:
	mkdir -p $(UNIT_BACK_DIR)
	python3 tests/unit/back/make_vectors.py $(UNIT_BACK_DIR)/vectors
	python3 tests/unit/back/make_vectors.py $(UNIT_BACK_DIR)/spoiled --spoil > /dev/null
	$(call unit_back_run,search,$(UNIT_BACK_SEARCH) +vectors=$(UNIT_BACK_DIR)/vectors/search_vectors.hex)
	$(call unit_back_run,output,$(UNIT_BACK_OUTPUT) +vectors=$(UNIT_BACK_DIR)/vectors/output_vectors.txt)
	$(foreach solvers,1 2 3,$(call unit_back_run,control_$(solvers),$(UNIT_BACK_CONTROL) -G NUM_SOLVERS=$(solvers)))
	$(call unit_back_spoil,search_spoiled,$(UNIT_BACK_SEARCH) +vectors=$(UNIT_BACK_DIR)/spoiled/search_vectors.hex)
	$(call unit_back_spoil,output_spoiled,$(UNIT_BACK_OUTPUT) +vectors=$(UNIT_BACK_DIR)/spoiled/output_vectors.txt)
	$(call unit_back_spoil,control_spoiled,$(UNIT_BACK_CONTROL) -G NUM_SOLVERS=3 +spoil)
	@echo "unit-back: PASS"

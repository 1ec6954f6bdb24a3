# Scan shift and unknown-output simulations

DFT_DIR = $(BUILD)/dft
DFT_SIM = $(SIM_EXE) sim -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps
DFT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DFT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DFT_MEMORIES = $(foreach macro,$(MACROS),$(DFT_SRAM_MODELS)/$(macro).v) $(DFT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
DFT_NETLIST_MODELS = $(DFT_CELL_MODELS)/sg13g2_udp.v $(DFT_CELL_MODELS)/sg13g2_stdcell.v $(DFT_MEMORIES)
DFT_RTL_MODELS = $(DFT_MEMORIES) tests/models/sg13g2_slgcp_1.sv

SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_TRACE = python3 scripts/scan_shift.py --top $(TOP) $(addprefix --liberty ,$(SLOW_LIBS))
SCAN_SIM = $(DFT_SIM) --top scan_shift_tb $(DFT_NETLIST_MODELS)
SCAN_CASE = tests/cases/scan_faults/netlist.v
SCAN_GATE_CASE = tests/cases/scan_faults/gate_faults.v
SCAN_GATED_CASE = tests/cases/scan_faults/gated_chains.v

XCHECK_SEED ?= 1
XCHECK_SIM = $(DFT_SIM) --seed $(XCHECK_SEED) --top xcheck_tb
XCHECK_BENCH = tests/xcheck/xcheck_tb.sv
XCHECK_CASE = tests/cases/xcheck_open_output/xcheck_open_output.sv

# Run one simulation into a log, which must end with the pass line
define dft_run
	@echo "$(1): running"
	@start=$$(date +%s); status=0; $(2) > $(DFT_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(DFT_DIR)/$(1).log)" = "$(3)" ]; then \
		grep -v '^$(3)' $(DFT_DIR)/$(1).log | tail -2; echo "$(1): passed in $$seconds s"; \
	else \
		tail -15 $(DFT_DIR)/$(1).log; echo "$(1): FAILED with exit $$status after $$seconds s"; exit 1; \
	fi

endef

# Run one simulation on a bad input, which must fail with the given message
define dft_refuse
	@status=0; $(2) > $(DFT_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(3)" $(DFT_DIR)/$(1).log; then \
		grep -m 1 "$(3)" $(DFT_DIR)/$(1).log; echo "$(1): fails as it must"; \
	else \
		tail -15 $(DFT_DIR)/$(1).log; echo "$(1): passed a bad input, so the check is broken"; exit 1; \
	fi

endef

.PHONY: scan-shift scan-shift-test xcheck xcheck-stitched xcheck-test

# Trace the chains of the stitched netlist and shift through every one
scan-shift:
	mkdir -p $(DFT_DIR)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --vectors $(DFT_DIR)/scan_vectors.hex
	$(call dft_run,scan_shift,$(SCAN_SIM) $(SCAN_NETLIST) scripts/scan_shift.sv +vectors=$(DFT_DIR)/scan_vectors.hex,SCAN PASS)

# Refuse the small faulty netlists, a cut chain and a flop that does not shift,
# and shift through chains that end through the AND with test_mode
scan-shift-test:
	mkdir -p $(DFT_DIR)
	status=0; $(SCAN_TRACE) --netlist $(SCAN_CASE) --chains 3 > $(DFT_DIR)/scan_case.log || status=$$?; \
		cat $(DFT_DIR)/scan_case.log; test $$status -eq 1
	grep -q "FAIL chain 1 holds u_reset_sync.second_q" $(DFT_DIR)/scan_case.log
	grep -q "FAIL chain 1 ends on u_reset_sync.second_q.* no other load" $(DFT_DIR)/scan_case.log
	grep -q "FAIL chain lengths differ by more than one: 1 to 3" $(DFT_DIR)/scan_case.log
	@echo "scan-shift-test: the tracer refused the synchronizer flop, the bare chain end and the uneven chains"
	status=0; $(SCAN_TRACE) --netlist $(SCAN_GATE_CASE) > $(DFT_DIR)/scan_gate_case.log || status=$$?; \
		cat $(DFT_DIR)/scan_gate_case.log; test $$status -eq 1
	grep -q "scan_shift: chain 0, 1 flops" $(DFT_DIR)/scan_gate_case.log
	grep -q "scan_shift: chain 6, 1 flops" $(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 1 breaks .* scan_out_gate_1 (sg13g2_and2_1), an AND on chain_q\[1\] and rst_n, neither of them test_mode" \
		$(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 2 breaks .* scan_out_gate_2 (sg13g2_and2_1), an AND on inverted test_mode" $(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 3 breaks .* scan_out_gate_3 (sg13g2_or2_1), which is neither" $(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 4 reaches scan_out\[4\] without an AND with test_mode" $(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 5 reaches scan_out\[5\] through 2 ANDs with test_mode" $(DFT_DIR)/scan_gate_case.log
	grep -q "FAIL chain 7 passes scan_chain_gate_7, an AND with test_mode, on the way to flop chain_7_reg" $(DFT_DIR)/scan_gate_case.log
	@echo "scan-shift-test: the tracer passed the AND with test_mode and refused the AND on rst_n, the AND on inverted test_mode, the OR, the missing AND, two ANDs and an AND between flops"
	$(SCAN_TRACE) --netlist $(SCAN_GATED_CASE) --vectors $(DFT_DIR)/scan_gated_vectors.hex
	$(call dft_run,scan_gated,$(SCAN_SIM) $(SCAN_GATED_CASE) scripts/scan_shift.sv +vectors=$(DFT_DIR)/scan_gated_vectors.hex,SCAN PASS)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --spoil cut --output $(DFT_DIR)/scan_cut.v
	$(call dft_refuse,scan_cut,$(SCAN_TRACE) --netlist $(DFT_DIR)/scan_cut.v,FAIL chain 3 breaks after)
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --spoil hold --output $(DFT_DIR)/scan_hold.v
	$(SCAN_TRACE) --netlist $(DFT_DIR)/scan_hold.v --vectors $(DFT_DIR)/scan_hold_vectors.hex
	$(call dft_refuse,scan_hold,$(SCAN_SIM) $(DFT_DIR)/scan_hold.v scripts/scan_shift.sv +vectors=$(DFT_DIR)/scan_hold_vectors.hex,SCAN FAIL on 1 chains)

# Unknown outputs after reset, on the RTL and on the synthesized netlist
xcheck: $(SYNTH_NETLIST)
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	mkdir -p $(DFT_DIR)
	$(call dft_run,xcheck_rtl,$(XCHECK_SIM) $(DFT_RTL_MODELS) $(RTL_FILES) $(XCHECK_BENCH),XCHECK PASS)
	$(call dft_run,xcheck_synth,$(XCHECK_SIM) $(DFT_NETLIST_MODELS) $(SYNTH_NETLIST) $(XCHECK_BENCH),XCHECK PASS)

# The same on the stitched netlist
xcheck-stitched:
	mkdir -p $(DFT_DIR)
	$(call dft_run,xcheck_stitched,$(XCHECK_SIM) $(DFT_NETLIST_MODELS) $(SCAN_NETLIST) $(XCHECK_BENCH),XCHECK PASS)

# Refuse a block with one scan output left open
xcheck-test:
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	mkdir -p $(DFT_DIR)
	$(call dft_refuse,xcheck_open_output,$(XCHECK_SIM) +define+XCHECK_DUT=xcheck_open_output \
		$(DFT_RTL_MODELS) $(RTL_FILES) $(XCHECK_CASE) $(XCHECK_BENCH),scan_out is 00z00000)

# FFT unit testbench

UNIT_FFT_DIR = $(BUILD)/fft
UNIT_FFT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_FFT_FILES = tests/unit/fft/bragg_fft_tb.sv rtl/bragg_fft.sv rtl/bragg_fft_datapath.sv \
	rtl/bragg_sram_1024x32.sv rtl/bragg_sram_512x64.sv rtl/bragg_sram_256x32.sv \
	rtl/bragg_clock_gate.sv tests/models/sg13g2_slgcp_1.sv \
	$(foreach macro,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
		RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(UNIT_FFT_SRAM)/$(macro).v)
UNIT_FFT_SIM = $(SIM_EXE) sim --threads 2 --build-threads 2 --timescale 1ns/1ps +define+FUNCTIONAL \
	--top bragg_fft_tb $(UNIT_FFT_FILES)
UNIT_FFT_SPOILED = spectrum holding flags

.PHONY: unit-fft
unit-fft:
	mkdir -p $(UNIT_FFT_DIR)
	python3 tests/unit/fft/make_vectors.py $(UNIT_FFT_DIR)/vectors
	$(UNIT_FFT_SIM) +vectors=$(UNIT_FFT_DIR)/vectors > $(UNIT_FFT_DIR)/bench.log 2>&1 \
		|| { tail -20 $(UNIT_FFT_DIR)/bench.log; echo "unit-fft: bench failed"; exit 1; }
	grep '^case' $(UNIT_FFT_DIR)/bench.log
	tail -1 $(UNIT_FFT_DIR)/bench.log | grep -qx 'BENCH PASS' \
		|| { echo "unit-fft: no BENCH PASS at the end of $(UNIT_FFT_DIR)/bench.log"; exit 1; }
	@echo "unit-fft: model vectors pass"
	@for spoiled in $(UNIT_FFT_SPOILED); do \
		python3 tests/unit/fft/make_vectors.py $(UNIT_FFT_DIR)/spoiled_$$spoiled --flip $$spoiled > /dev/null || exit 1; \
		if $(UNIT_FFT_SIM) +vectors=$(UNIT_FFT_DIR)/spoiled_$$spoiled > $(UNIT_FFT_DIR)/spoiled_$$spoiled.log 2>&1 \
			&& tail -1 $(UNIT_FFT_DIR)/spoiled_$$spoiled.log | grep -qx 'BENCH PASS'; then \
			echo "unit-fft: the bench passed vectors with a spoiled $$spoiled bit"; exit 1; \
		fi; \
		echo "unit-fft: a spoiled $$spoiled bit fails as it must"; \
	done

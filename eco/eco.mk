# Late kit update

ECO_WORK    ?= $(CURDIR)/build/eco
ECO_KIT      = $(ECO_WORK)/kit
ECO_DEF     ?= $(CURDIR)/build/flow/final/bragg.def
ECO_SDC     ?= $(CURDIR)/constraints/func.sdc
# The what-if runs in openroad, whose extractor is the one that sign-off uses. The
# router's own extraction gave 16% more capacitance from the same rules.
ECO_EXE     ?= openroad
ECO_THREADS ?= 2

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_MACROS   = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ECO_LEFS    ?= $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lef/$(macro).lef)
ECO_SLOW_LIBS ?= $(ECO_KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_FAST_LIBS ?= $(ECO_KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: eco-kit eco-whatif eco-whatif-test eco-test

# Write the banned cells, the placement RC and the extraction rules of the update
eco-kit: $(ECO_KIT)/kit_update.json

$(ECO_KIT)/kit_update.json: $(CURDIR)/eco/kit_update.py
	mkdir -p $(ECO_KIT)
	python3 $(CURDIR)/eco/kit_update.py --out $(ECO_KIT) > $(ECO_KIT)/run.log 2>&1 || { cat $(ECO_KIT)/run.log; exit 1; }
	cat $(ECO_KIT)/run.log

# Time the routed design with the kit's rules and with the updated ones
ECO_WHATIF = WHATIF_LEFS="$(ECO_LEFS)" WHATIF_DEF=$(ECO_DEF) WHATIF_SDC=$(ECO_SDC) \
	WHATIF_SLOW_LIBS="$(ECO_SLOW_LIBS)" WHATIF_FAST_LIBS="$(ECO_FAST_LIBS)" \
	WHATIF_KIT_CELLS=$(ECO_KIT)/kit_cells.tcl WHATIF_OUT=$(ECO_WORK)/whatif

eco-whatif: $(ECO_KIT)/kit_update.json
	test -f $(ECO_DEF) || { echo "whatif: no routed DEF $(ECO_DEF)"; exit 1; }
	mkdir -p $(ECO_WORK)/whatif
	$(ECO_WHATIF) WHATIF_LABEL=kit WHATIF_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl > $(ECO_WORK)/whatif/kit.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/whatif/kit.log; exit 1; }
	grep '^whatif:' $(ECO_WORK)/whatif/kit.log
	$(ECO_WHATIF) WHATIF_LABEL=scaled WHATIF_RULES=$(ECO_KIT)/rcx_patterns.rules \
		WHATIF_BASELINE=$(ECO_WORK)/whatif/kit.txt \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl > $(ECO_WORK)/whatif/scaled.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/whatif/scaled.log; exit 1; }
	grep '^whatif:' $(ECO_WORK)/whatif/scaled.log

# Show the what-if refusing updated rules that add nothing, here the kit's own
eco-whatif-test: $(ECO_KIT)/kit_update.json
	test -f $(ECO_WORK)/whatif/kit.txt || { echo "whatif: run eco-whatif first"; exit 1; }
	mkdir -p $(ECO_WORK)/whatif_case
	status=0; $(ECO_WHATIF) WHATIF_OUT=$(ECO_WORK)/whatif_case WHATIF_LABEL=unchanged \
		WHATIF_RULES=$(ECO_PLATFORM)/rcx_patterns.rules WHATIF_BASELINE=$(ECO_WORK)/whatif/kit.txt \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl \
		> $(ECO_WORK)/whatif_case/run.log 2>&1 || status=$$?; test $$status -eq 1
	grep "whatif: FAIL the scaled rules added no capacitance" $(ECO_WORK)/whatif_case/run.log
	@echo "test: the what-if refused rules that add no capacitance"

# Show the update refusing rules that it cannot read
ECO_CASES = $(CURDIR)/tests/cases/eco_rules

define eco_case
	status=0; python3 $(CURDIR)/eco/kit_update.py --rules $(ECO_CASES)/$(1).rules --out $(ECO_WORK)/cases/$(1) \
		> $(ECO_WORK)/cases/$(1).log 2>&1 || status=$$?; test $$status -eq 2
	grep "$(2)" $(ECO_WORK)/cases/$(1).log
	@echo "test: the kit update refused $(3)"
endef

eco-test:
	mkdir -p $(ECO_WORK)/cases
	$(call eco_case,malformed_row,malformed_row.rules:16: expected 4 numbers,a rules row with three numbers)
	$(call eco_case,short_table,short_table.rules:17: table Metal 2 OVER 0 width 0.3 ends after 2 of 3 rows,a table shorter than its header)

# Late kit update

ECO_WORK    ?= $(CURDIR)/build/eco
ECO_KIT      = $(ECO_WORK)/kit
ECO_RULES    = $(ECO_KIT)/openrcx/IHP_rcx_patterns.rules
ECO_DEF     ?= $(CURDIR)/build/flow/final/bragg.def
ECO_SDC     ?= $(CURDIR)/constraints/func.sdc
# The what-if runs in openroad, whose extractor is the one that sign-off uses. The
# router's own extraction gave 16% more capacitance from the same rules.
ECO_EXE     ?= openroad
ECO_THREADS ?= 2
# Sign-off takes IHP's rules at these factors of their capacitance at the slow
# and fast corners, and the what-if does the same.
ECO_SPREAD  ?= 1.12 0.88

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
# Time the cells with the PDK's cell Liberty, which the ECO database is signed
# off with. Its revision gives each input pin a capacitance range, which the
# platform's older copy, read by the frozen database's flow, does not.
ECO_REVISION  = 0.1.4
ECO_CELL_SOURCE ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ECO_CELL_LIBS = $(ECO_KIT)/lib
ECO_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ECO_MACROS   = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ECO_LEFS    ?= $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lef/$(macro).lef)
ECO_SLOW_LIBS ?= $(ECO_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_FAST_LIBS ?= $(ECO_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: eco-kit eco-cells eco-cells-test eco-whatif eco-whatif-test eco-test eco-run eco-final eco-count eco-count-cases eco-count-test

# Write the banned cells, the placement RC and the extraction rules of the update
eco-kit: $(ECO_KIT)/kit_update.json eco-cells

# Link the cell Liberty of every corner after checking its revision
# It runs on every call, so that no step reads a file of another revision.
eco-cells:
	python3 $(CURDIR)/eco/cell_liberty.py --source $(ECO_CELL_SOURCE) --revision $(ECO_REVISION) --out $(ECO_CELL_LIBS) $(ECO_CORNERS)

$(ECO_KIT)/kit_update.json: $(CURDIR)/eco/kit_update.py
	mkdir -p $(ECO_KIT)
	python3 $(CURDIR)/eco/kit_update.py --out $(ECO_KIT) > $(ECO_KIT)/run.log 2>&1 || { cat $(ECO_KIT)/run.log; exit 1; }
	cat $(ECO_KIT)/run.log

# Time the routed design with the kit's rules and with the updated ones
ECO_WHATIF = WHATIF_LEFS="$(ECO_LEFS)" WHATIF_DEF=$(ECO_DEF) WHATIF_SDC=$(ECO_SDC) \
	WHATIF_SLOW_LIBS="$(ECO_SLOW_LIBS)" WHATIF_FAST_LIBS="$(ECO_FAST_LIBS)" \
	WHATIF_KIT_CELLS=$(ECO_KIT)/kit_cells.tcl WHATIF_SPREAD="$(ECO_SPREAD)" WHATIF_OUT=$(ECO_WORK)/whatif \
	WHATIF_REVISION=$(ECO_REVISION)

eco-whatif: $(ECO_KIT)/kit_update.json | eco-cells
	test -f $(ECO_DEF) || { echo "whatif: no routed DEF $(ECO_DEF)"; exit 1; }
	mkdir -p $(ECO_WORK)/whatif
	$(ECO_WHATIF) WHATIF_LABEL=kit WHATIF_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl > $(ECO_WORK)/whatif/kit.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/whatif/kit.log; exit 1; }
	grep '^whatif:' $(ECO_WORK)/whatif/kit.log
	$(ECO_WHATIF) WHATIF_LABEL=scaled WHATIF_RULES=$(ECO_RULES) \
		WHATIF_BASELINE=$(ECO_WORK)/whatif/kit.txt \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl > $(ECO_WORK)/whatif/scaled.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/whatif/scaled.log; exit 1; }
	grep '^whatif:' $(ECO_WORK)/whatif/scaled.log

# Show the what-if refusing updated rules that add nothing, here the kit's own
eco-whatif-test: $(ECO_KIT)/kit_update.json | eco-cells
	test -f $(ECO_WORK)/whatif/kit.txt || { echo "whatif: run eco-whatif first"; exit 1; }
	mkdir -p $(ECO_WORK)/whatif_case
	status=0; $(ECO_WHATIF) WHATIF_OUT=$(ECO_WORK)/whatif_case WHATIF_LABEL=unchanged \
		WHATIF_RULES=$(ECO_PLATFORM)/rcx_patterns.rules WHATIF_BASELINE=$(ECO_WORK)/whatif/kit.txt \
		$(ECO_EXE) -exit -no_init -threads $(ECO_THREADS) $(CURDIR)/eco/whatif.tcl \
		> $(ECO_WORK)/whatif_case/run.log 2>&1 || status=$$?; test $$status -eq 1
	grep "whatif: FAIL the scaled rules added no capacitance" $(ECO_WORK)/whatif_case/run.log
	@echo "test: the what-if refused rules that add no capacitance"

# Show every step that reads the cell Liberty refusing the platform's older copy
ECO_OLD_CELLS = $(ECO_PLATFORM)/lib

eco-cells-test: $(ECO_KIT)/kit_update.json
	mkdir -p $(ECO_WORK)/cases
	status=0; python3 $(CURDIR)/eco/cell_liberty.py --source $(ECO_OLD_CELLS) --revision $(ECO_REVISION) \
		--out $(ECO_WORK)/cases/lib $(ECO_CORNERS) > $(ECO_WORK)/cases/cells_link.log 2>&1 || status=$$?; test $$status -eq 1
	grep "cell_liberty: FAIL .*sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, not $(ECO_REVISION)" $(ECO_WORK)/cases/cells_link.log
	@echo "test: the cell Liberty link refused revision 0.1.3"
	@test -n "$(PNR_EXE)" || { echo "eco: PNR_EXE is not set"; exit 1; }
	status=0; ECO_STAGE=split ECO_NAME=6_split ECO_OUT=$(ECO_WORK)/cases $(ECO_SESSION) \
		ECO_SLOW_LIBS=$(ECO_OLD_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib ECO_FAST_LIBS=$(ECO_OLD_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
		$(PNR_EXE) -exit -no_init -threads 1 $(CURDIR)/eco/eco.tcl > $(ECO_WORK)/cases/cells_eco.log 2>&1 || status=$$?; test $$status -eq 1
	grep "eco: FAIL .*sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, not $(ECO_REVISION)" $(ECO_WORK)/cases/cells_eco.log
	@echo "test: the ECO script refused revision 0.1.3"
	status=0; WHATIF_OUT=$(ECO_WORK)/cases WHATIF_RULES=$(ECO_RULES) WHATIF_REVISION=$(ECO_REVISION) \
		WHATIF_SLOW_LIBS=$(ECO_OLD_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib WHATIF_FAST_LIBS=$(ECO_OLD_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
		$(ECO_EXE) -exit -no_init -threads 1 $(CURDIR)/eco/whatif.tcl > $(ECO_WORK)/cases/cells_whatif.log 2>&1 || status=$$?; test $$status -eq 1
	grep "whatif: FAIL .*sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, not $(ECO_REVISION)" $(ECO_WORK)/cases/cells_whatif.log
	@echo "test: the coupling what-if refused revision 0.1.3"

# Show the update refusing rules that it cannot read
ECO_CASES = $(CURDIR)/tests/cases/eco_rules

define eco_case
	status=0; python3 $(CURDIR)/eco/kit_update.py --rules $(ECO_CASES)/$(1).rules --out $(ECO_WORK)/cases/$(1) \
		> $(ECO_WORK)/cases/$(1).log 2>&1 || status=$$?; test $$status -eq 2
	grep "$(2)" $(ECO_WORK)/cases/$(1).log
	@echo "test: the kit update refused $(3)"
endef

eco-test: eco-count-cases eco-cells-test
	mkdir -p $(ECO_WORK)/cases
	$(call eco_case,malformed_row,malformed_row.rules:16: expected 4 numbers,a rules row with three numbers)
	$(call eco_case,short_table,short_table.rules:17: table Metal 2 OVER 0 width 0.3 ends after 2 of 3 rows,a table shorter than its header)
	$(call eco_case,coupling_gap,coupling_gap.rules:17: table Metal 2 OVER 0 width 0.2 has coupling at 1 um after a row without coupling at 0.5 um,coupling beyond a row that holds it in the fringe)

# ECO on the frozen routed database
# The run reads the frozen database and writes a flow variant of its own, so
# build/flow is never written. The first stage splits the banned gates, and
# the second repairs, on the first stage's extracted wires, what the PDK's
# cell Liberty breaks. Each stage writes its own database.
ECO_FROZEN   ?= $(CURDIR)/build/flow/results/ihp-sg13g2/bragg/base_close
ECO_START    ?= $(CURDIR)/build/flow/final/bragg.def
ECO_RUN       = $(ECO_WORK)/run
ECO_RESULTS   = $(ECO_RUN)/results/ihp-sg13g2/bragg/eco
ECO_SPLIT     = $(ECO_RESULTS)/6_split
ECO_FINAL     = $(ECO_WORK)/final
ECO_FILL     ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_RUN_THREADS ?= 4
ECO_REPAIR_SDC ?= $(CURDIR)/constraints/func.sdc
# The repair aims past zero because its new wires are estimated until routed,
# and because its timer picks the reference register of the port budgets
# over both corners at once, where sign-off picks it at each corner alone.
# On the closed frozen database the repair met 0.05 ns by its own timing,
# and sign-off read -0.049 ns on the solver's path from less12 to
# value_two[20], so it aims 0.15 ns past zero.
ECO_SETUP_MARGIN ?= 0.15
ECO_HOLD_MARGIN  ?= 0.02

ECO_SESSION = ECO_KIT_CELLS=$(ECO_KIT)/kit_cells.tcl ECO_REVISION=$(ECO_REVISION) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_FILL_CELLS="$(ECO_FILL)" ECO_THREADS=$(ECO_RUN_THREADS)

define eco_stage
	@test -n "$(PNR_EXE)" || { echo "eco: PNR_EXE is not set"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	$(1) $(ECO_SESSION) ECO_OUT=$(ECO_RESULTS) \
		$(PNR_EXE) -exit -no_init -threads $(ECO_RUN_THREADS) $(CURDIR)/eco/eco.tcl > $(ECO_RUN)/$(2).log 2>&1 \
		|| { tail -30 $(ECO_RUN)/$(2).log; exit 1; }
	grep '^eco:' $(ECO_RUN)/$(2).log
endef

# Extract a routed DEF as sign-off does, at each corner's capacitance
# $(1) is the DEF, $(2) the path of the SPEF files without the corner,
# $(3) the thread count, $(4) the LEFs and $(5) the rules.
routed_extract = HANDOFF_LEFS="$(4)" HANDOFF_DEF=$(1) HANDOFF_RULES=$(5) HANDOFF_SPEF=$(2)_nominal.spef.part \
	openroad -exit -no_init -threads $(3) $(CURDIR)/flow/handoff_spef.tcl > $(2)_extract.log 2>&1 \
	&& mv $(2)_nominal.spef.part $(2)_nominal.spef \
	&& awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 1,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(2)_nominal.spef > $(2)_slow.spef \
	&& awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 2,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(2)_nominal.spef > $(2)_fast.spef \
	&& grep -qx '\*C_UNIT $(word 1,$(ECO_SPREAD)) PF' $(2)_slow.spef \
	&& grep -qx '\*C_UNIT $(word 2,$(ECO_SPREAD)) PF' $(2)_fast.spef

# Close a routed database in rounds
# Each round repairs on extracted wires, routes, and is extracted and checked
# again, because the incremental route also moves nets that the repair did
# not touch. A round whose setup on its own extraction is under
# CLOSE_SETUP_FLOOR starts the next round from its result. The closure rule
# sets CLOSE_DIR, CLOSE_ODB (the routed database), CLOSE_SPEF (its SPEF
# files without the corner), CLOSE_THREADS, CLOSE_LEFS, CLOSE_RULES,
# CLOSE_ROUNDS and CLOSE_STAGE, the stage's own ECO_ settings.
define close_rounds
	@test -n "$(PNR_EXE)" || { echo "close: PNR_EXE is not set"; exit 1; }
	rm -rf $(CLOSE_DIR)/round_* $(CLOSE_DIR)/6_final.def $(CLOSE_DIR)/6_final.odb $(CLOSE_DIR)/6_final.v
	@odb=$(CLOSE_ODB); spef=$(CLOSE_SPEF); : > $(CLOSE_DIR)/6_final.changes; : > $(CLOSE_DIR)/close.log; \
	for round in $$(seq 1 $(CLOSE_ROUNDS)); do \
		work=$(CLOSE_DIR)/round_$$round; mkdir -p $$work; \
		echo "close: round $$round from $$odb"; \
		$(CLOSE_STAGE) ECO_STAGE=repair ECO_NAME=6_final ECO_ODB=$$odb ECO_SPEF_SLOW=$${spef}_slow.spef \
			ECO_SPEF_FAST=$${spef}_fast.spef ECO_OUT=$$work \
			$(PNR_EXE) -exit -no_init -threads $(CLOSE_THREADS) $(CURDIR)/eco/eco.tcl > $$work/close.log 2>&1 \
			|| { tail -30 $$work/close.log; exit 1; }; \
		grep '^eco:' $$work/close.log | grep -v 'resized in a new place'; \
		cat $$work/close.log >> $(CLOSE_DIR)/close.log; \
		cat $$work/6_final.changes >> $(CLOSE_DIR)/6_final.changes; \
		$(call routed_extract,$$work/6_final.def,$$work/6_final,$(CLOSE_THREADS),$(CLOSE_LEFS),$(CLOSE_RULES)) \
			|| { tail -20 $$work/6_final_extract.log; exit 1; }; \
		status=0; $(CLOSE_STAGE) ECO_STAGE=check ECO_ODB=$$work/6_final.odb ECO_SPEF_SLOW=$$work/6_final_slow.spef \
			ECO_SPEF_FAST=$$work/6_final_fast.spef ECO_OUT=$$work \
			ECO_CHECK_SETUP=$(CLOSE_SETUP_FLOOR) \
			$(PNR_EXE) -exit -no_init -threads $(CLOSE_THREADS) $(CURDIR)/eco/eco.tcl > $$work/check.log 2>&1 || status=$$?; \
		grep '^eco:' $$work/check.log; \
		if [ $$status -eq 0 ]; then \
			for kind in odb v def; do cp $$work/6_final.$$kind $(CLOSE_DIR)/6_final.$$kind || exit 1; done; \
			exit 0; \
		fi; \
		test $$status -eq 2 || { tail -30 $$work/check.log; exit 1; }; \
		odb=$$work/6_final.odb; spef=$$work/6_final; \
	done; \
	echo "close: FAIL routed setup is still under $(CLOSE_SETUP_FLOOR) ns after $(CLOSE_ROUNDS) rounds"; exit 1
endef

eco-run: $(ECO_RESULTS)/6_final.def

# Split the banned gates
$(ECO_SPLIT).odb: $(ECO_FROZEN)/6_final.odb $(CURDIR)/eco/eco.tcl $(ECO_KIT)/kit_update.json | eco-cells
	$(call eco_stage,ECO_STAGE=split ECO_NAME=6_split ECO_ODB=$< ECO_SDC=$(ECO_FROZEN)/6_final.sdc ECO_RC=$(ECO_KIT)/set_rc.tcl,split)

# Extract the split database as sign-off does, at each corner's capacitance
$(ECO_SPLIT)_nominal.spef: $(ECO_SPLIT).odb $(ECO_KIT)/kit_update.json $(CURDIR)/flow/handoff_spef.tcl
	HANDOFF_LEFS="$(ECO_LEFS)" HANDOFF_DEF=$(ECO_SPLIT).def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(ECO_RUN_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(ECO_RUN)/extract.log 2>&1 \
		|| { tail -20 $(ECO_RUN)/extract.log; exit 1; }
	mv $@.part $@

$(ECO_SPLIT)_slow.spef: ECO_UNIT = $(word 1,$(ECO_SPREAD))
$(ECO_SPLIT)_fast.spef: ECO_UNIT = $(word 2,$(ECO_SPREAD))
$(ECO_SPLIT)_%.spef: $(ECO_SPLIT)_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(ECO_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(ECO_UNIT) PF' $@.part
	mv $@.part $@

# Repair what the PDK's cell Liberty breaks
# On the closed frozen database, repair shifted one start cell beside a new
# buffer in every round, and the cell put back overlapped it again; new cells
# are therefore settled around the start cells put back (ECO_SETTLE_PUSHED).
# Each round is extracted again and checked against the specification's
# setup of zero plus the router's spread against sign-off (0.006 ns).
ECO_SETUP_FLOOR ?= 0.006
ECO_ROUNDS      ?= 4

$(ECO_RESULTS)/6_final.def: CLOSE_DIR = $(ECO_RESULTS)
$(ECO_RESULTS)/6_final.def: CLOSE_ODB = $(ECO_SPLIT).odb
$(ECO_RESULTS)/6_final.def: CLOSE_SPEF = $(ECO_SPLIT)
$(ECO_RESULTS)/6_final.def: CLOSE_THREADS = $(ECO_RUN_THREADS)
$(ECO_RESULTS)/6_final.def: CLOSE_LEFS = $(ECO_LEFS)
$(ECO_RESULTS)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(ECO_RESULTS)/6_final.def: CLOSE_ROUNDS = $(ECO_ROUNDS)
$(ECO_RESULTS)/6_final.def: CLOSE_SETUP_FLOOR = $(ECO_SETUP_FLOOR)
$(ECO_RESULTS)/6_final.def: CLOSE_STAGE = ECO_SDC=$(ECO_REPAIR_SDC) ECO_SETTLE_PUSHED=1 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(ECO_SESSION)
$(ECO_RESULTS)/6_final.def: $(ECO_SPLIT).odb $(ECO_SPLIT)_slow.spef $(ECO_SPLIT)_fast.spef $(CURDIR)/eco/eco.tcl \
		$(ECO_REPAIR_SDC) $(ECO_REPAIR_HOOK) | eco-cells
	cp $(ECO_FROZEN)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

# Merge the GDS, copy the views where sign-off reads them and count the changes
ECO_GDS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_RUN) FLOW_VARIANT=eco

eco-final: $(ECO_FINAL)/bragg.gds eco-count

$(ECO_FINAL)/bragg.gds: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_RUN)/logs/ihp-sg13g2/bragg/eco $(ECO_RUN)/reports/ihp-sg13g2/bragg/eco
	$(ECO_GDS_MAKE) do-gds > $(ECO_RUN)/gds.log 2>&1 || { tail -30 $(ECO_RUN)/gds.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/bragg.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/bragg.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/bragg.gds
	cp $(ECO_SPLIT).def $(ECO_FINAL)/bragg_split.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_FINAL)/bragg.def FLOW_IMAGE=$(ECO_FINAL)/bragg.png \
		openroad -exit -no_init $(CURDIR)/flow/picture.tcl > $(ECO_RUN)/picture.log 2>&1 \
		|| { tail -10 $(ECO_RUN)/picture.log; exit 1; }

# Count banned instances and changed cells against the budget
ECO_COUNT = python3 $(CURDIR)/eco/eco_count.py --start $(ECO_START)

eco-count:
	$(ECO_COUNT) --middle $(ECO_FINAL)/bragg_split.def --result $(ECO_FINAL)/bragg.def

# Show the count refusing banned cells and changes over the budget
ECO_COUNT_CASES = $(CURDIR)/tests/cases/eco_count

define eco_count_case
	status=0; python3 $(CURDIR)/eco/eco_count.py --start $(1) --result $(2) > $(ECO_WORK)/cases/$(3).log 2>&1 \
		|| status=$$?; test $$status -eq 1
	grep "$(4)" $(ECO_WORK)/cases/$(3).log
	@echo "test: the count refused $(5)"
endef

eco-count-cases:
	mkdir -p $(ECO_WORK)/cases
	$(call eco_count_case,$(ECO_COUNT_CASES)/start.def,$(ECO_COUNT_CASES)/start.def,count_banned,eco_count: FAIL 1 banned instances remain,a result that keeps its banned gate)
	$(call eco_count_case,$(ECO_COUNT_CASES)/start.def,$(ECO_COUNT_CASES)/over_budget.def,count_budget,eco_count: FAIL 3 changes exceed the budget of 1,a result with more changes than the budget)

# The frozen design needs its routed DEF, so this case stays out of eco-test.
eco-count-test: eco-count-cases
	$(call eco_count_case,$(ECO_START),$(ECO_START),count_frozen,eco_count: FAIL 390 banned instances remain,the frozen design itself)

# Revision B: the revised solver laid out anew on the updated kit

# Folders
# Revision B shares no build path with bragg or bragg_eco.
B_ROOT     ?= $(CURDIR)/build/bragg_b
B_DESIGN   := design_b.json
B_SYNTH     = $(B_ROOT)/synth
B_NETLIST   = $(B_SYNTH)/$(TOP)_synth.v
B_THREADS  ?= 8

# Updated kit
# The cell Liberty of revision 0.1.4 and the updated rules and RC come from
# the kit update, which writes them into $(ECO_KIT).
B_SLOW_LIBS = $(ECO_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
B_BANNED    = $(ECO_KIT)/dont_use.txt
B_REPORT    = python3 scripts/cell_report.py --top $(TOP) $(addprefix --lib ,$(B_SLOW_LIBS)) --check --no-banned

.PHONY: b-synth b-cells b-cells-test

# Synthesis with the banned cells barred
b-synth: eco-kit
	$(MAKE) --no-print-directory $(B_NETLIST) DESIGN=$(B_DESIGN) SYNTH_DIR=$(B_SYNTH) SLOW_LIBS="$(B_SLOW_LIBS)" \
		SYNTH_SCRIPT=tools/synth_b.tcl SYNTH_DONT_USE="$$(grep '^sg13g2_' $(B_BANNED) | tr '\n' ' ')"
	$(MAKE) --no-print-directory b-cells B_CELLS_NETLIST=$(B_NETLIST) B_CELLS_NAME=synth

# Cell report that fails on any banned instance
B_CELLS_NETLIST ?= $(B_NETLIST)
B_CELLS_NAME    ?= synth

b-cells:
	$(B_REPORT) $(B_CELLS_NETLIST) --json $(B_SYNTH)/cells_$(B_CELLS_NAME).json > $(B_SYNTH)/cells_$(B_CELLS_NAME).txt; \
		status=$$?; cat $(B_SYNTH)/cells_$(B_CELLS_NAME).txt; exit $$status

# Show the report refusing a netlist with one banned instance
b-cells-test:
	mkdir -p $(B_SYNTH)
	status=0; python3 scripts/cell_report.py tests/cases/cell_report_banned.v --no-banned > $(B_SYNTH)/banned_case.log 2>&1 || status=$$?; \
		test $$status -eq 1
	grep "cell_report: FAIL 1 banned instances" $(B_SYNTH)/banned_case.log
	@echo "test: the cell report refused a netlist with one banned instance"

test: b-cells-test

# Platform of the updated kit
# A run-time copy of the flow's platform whose cell Liberty is revision
# 0.1.4, whose wire RC is the scaled placement RC and whose extraction rules
# are the updated ones. Every stage that sources the platform's RC, detailed
# placement among them, then reads the scaled values.
B_PLATFORM = $(B_ROOT)/platforms/ihp-sg13g2

.PHONY: b-platform
b-platform: eco-kit
	python3 scripts/kit_platform.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(B_PLATFORM) \
		--cells $(ECO_CELL_LIBS) --revision $(ECO_REVISION) --set-rc $(ECO_KIT)/set_rc.tcl --rules $(ECO_RULES)

# Layout flow
B_FLOW_WORK    = $(B_ROOT)/flow
B_FLOW_RESULTS = $(B_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_b
B_FLOW_LOGS    = $(B_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_b
B_FLOW_REPORTS = $(B_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_b
B_FLOW_FINAL   = $(B_FLOW_WORK)/final
B_FLOW_SOURCES = $(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/revision_b/*.tcl) $(CURDIR)/flow/config.mk \
	$(CURDIR)/flow/revision_b/config.mk $(CURDIR)/signoff/bragg_eco.pin_gates.csv
B_FLOW_SDC     = $(B_ROOT)/flow.sdc

B_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revision_b/config.mk WORK_HOME=$(B_FLOW_WORK) FLOW_VARIANT=revision_b \
	PLATFORM_HOME=$(B_ROOT)/platforms B_KIT_DIR=$(ECO_KIT) RCX_RULES=$(B_PLATFORM)/rcx_patterns.rules \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(B_THREADS) \
	SYNTH_NETLIST_FILES=$(B_NETLIST) SDC_FILE=$(B_FLOW_SDC) FLOW_SDC=$(B_FLOW_SDC) \
	-o $(B_FLOW_RESULTS)/1_2_yosys.v -o $(B_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: b-global-place b-place b-cts b-grt b-route b-finish b-close b-final b-check b-check-routed b-global-route b-picture b-times

# Layout's constraints: the block's, then revision B's port hold target
$(B_FLOW_SDC): $(FLOW_SDC) constraints/revision_b_ports.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Take in the netlist and constraints, and start every later stage again
$(B_FLOW_RESULTS)/1_2_yosys.v: $(B_NETLIST) $(B_FLOW_SDC) $(B_FLOW_SOURCES)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(B_FLOW_RESULTS) $(B_FLOW_LOGS) $(B_FLOW_REPORTS) $(B_FLOW_WORK)/objects
	mkdir -p $(B_FLOW_RESULTS)
	cp $(B_NETLIST) $(B_FLOW_RESULTS)/1_2_yosys.v
	cp $(B_FLOW_SDC) $(B_FLOW_RESULTS)/1_2_yosys.sdc

b-global-place: $(B_FLOW_RESULTS)/1_2_yosys.v | b-platform
	$(B_FLOW_MAKE) $(B_FLOW_RESULTS)/3_3_place_gp.odb

b-place: $(B_FLOW_WORK)/placed.def

$(B_FLOW_WORK)/placed.def: $(B_FLOW_RESULTS)/1_2_yosys.v | b-platform
	$(B_FLOW_MAKE) place
	FLOW_ODB=$(B_FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(B_FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

b-cts: $(B_FLOW_WORK)/placed.def | b-platform
	$(B_FLOW_MAKE) cts

b-grt: b-cts
	$(B_FLOW_MAKE) grt

b-route: b-grt
	$(B_FLOW_MAKE) route

b-finish: b-route
	$(B_FLOW_MAKE) finish

# Close the last misses on the routed database
# The flow estimates wires until routing ends, so the last setup misses are
# repaired on the routed database with the wires that sign-off extracts, by
# the repair stage of the ECO script: sizes and buffers only, new cells
# legalized around locked ones, and only the touched nets routed again.
B_CLOSE         = $(B_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_b_close
B_CLOSE_SETUP  ?= 0.1
B_CLOSE_HOLD   ?= 0.02
B_CLOSE_SETUP_FLOOR ?= 0.05
B_CLOSE_ROUNDS ?= 4
# No frozen check holds this layout, so a resized cell with no room where it
# stood may take the place that legalization gives it
B_CLOSE_MOVES  ?= 1
B_CLOSE_LEFS    = $(ECO_LEFS)

$(B_CLOSE)/6_final_nominal.spef: $(B_FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl | b-platform
	mkdir -p $(B_CLOSE)
	HANDOFF_LEFS="$(B_CLOSE_LEFS)" HANDOFF_DEF=$(B_FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(B_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(B_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(B_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(B_CLOSE)/6_final_slow.spef: B_UNIT = $(word 1,$(ECO_SPREAD))
$(B_CLOSE)/6_final_fast.spef: B_UNIT = $(word 2,$(ECO_SPREAD))
$(B_CLOSE)/6_final_%.spef: $(B_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(B_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(B_UNIT) PF' $@.part
	mv $@.part $@

$(B_CLOSE)/6_final.def: CLOSE_DIR = $(B_CLOSE)
$(B_CLOSE)/6_final.def: CLOSE_ODB = $(B_FLOW_RESULTS)/6_final.odb
$(B_CLOSE)/6_final.def: CLOSE_SPEF = $(B_CLOSE)/6_final
$(B_CLOSE)/6_final.def: CLOSE_THREADS = $(B_THREADS)
$(B_CLOSE)/6_final.def: CLOSE_LEFS = $(B_CLOSE_LEFS)
$(B_CLOSE)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(B_CLOSE)/6_final.def: CLOSE_ROUNDS = $(B_CLOSE_ROUNDS)
$(B_CLOSE)/6_final.def: CLOSE_SETUP_FLOOR = $(B_CLOSE_SETUP_FLOOR)
$(B_CLOSE)/6_final.def: CLOSE_STAGE = ECO_SDC=$(ECO_REPAIR_SDC) ECO_SETUP_MARGIN=$(B_CLOSE_SETUP) ECO_HOLD_MARGIN=$(B_CLOSE_HOLD) \
	ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) ECO_RESIZED_MAY_MOVE=$(B_CLOSE_MOVES) $(ECO_SESSION)
$(B_CLOSE)/6_final.def: $(B_CLOSE)/6_final_slow.spef $(B_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(ECO_REPAIR_SDC) $(ECO_REPAIR_HOOK) | eco-cells
	cp $(B_FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

b-close: $(B_CLOSE)/6_final.def

# Merge the GDS of the closed database and copy the views where sign-off reads them
b-final: b-finish
	$(MAKE) --no-print-directory b-close
	mkdir -p $(B_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_b_close $(B_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_b_close
	$(B_FLOW_MAKE) FLOW_VARIANT=revision_b_close do-gds > $(B_CLOSE)/gds.log 2>&1 || { tail -30 $(B_CLOSE)/gds.log; exit 1; }
	mkdir -p $(B_FLOW_FINAL)
	cp $(B_CLOSE)/6_final.def $(B_FLOW_FINAL)/bragg.def
	cp $(B_CLOSE)/6_final.gds $(B_FLOW_FINAL)/bragg.gds
	cp $(B_CLOSE)/6_final.v $(B_FLOW_FINAL)/bragg.v
	$(MAKE) --no-print-directory b-cells B_CELLS_NETLIST=$(B_FLOW_FINAL)/bragg.v B_CELLS_NAME=routed
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(B_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(B_FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Floorplan and scan targets, on the placed and on the routed layout
# The routed layout holds the solvers alone to band B: timing repair may
# move an output sequencer's driver toward loads north of the middle row.
B_FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan.py --config $(CURDIR)/flow/revision_b/config.mk $(FLOORPLAN_LEFS) \
	--band-b 'g_solver[0].u_solver.' --band-b 'g_solver[1].u_solver.'
B_PLACED_BANDS = --band-b u_output.

b-check: $(B_FLOW_WORK)/placed.def
	$(B_FLOORPLAN_CHECK) $(B_PLACED_BANDS) --def $< --netlist $(B_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $<
	$(MAKE) --no-print-directory b-cells B_CELLS_NETLIST=$(B_FLOW_WORK)/placed.v B_CELLS_NAME=placed

b-check-routed:
	$(B_FLOORPLAN_CHECK) --routed --def $(B_FLOW_FINAL)/bragg.def --netlist $(B_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $(B_FLOW_FINAL)/bragg.def

# Congestion map of the placed layout
b-global-route: $(B_FLOW_WORK)/placed.def
	FLOW_ODB=$(B_FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(B_FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(B_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(B_FLOW_WORK)/congestion.log

b-picture: $(B_FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(B_FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

b-times:
	$(B_FLOW_MAKE) elapsed

# Scan shift through every chain and unknown outputs after reset
B_DFT     = $(B_ROOT)/dft
B_SYNTH_VARS = DESIGN=$(B_DESIGN) SYNTH_DIR=$(B_SYNTH) SLOW_LIBS="$(B_SLOW_LIBS)" SYNTH_SCRIPT=tools/synth_b.tcl \
	SYNTH_DONT_USE="$$(grep '^sg13g2_' $(B_BANNED) | tr '\n' ' ')"

.PHONY: b-scan-shift b-xcheck b-xcheck-stitched

b-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B_FLOW_FINAL)/bragg.v DFT_DIR=$(B_DFT) SLOW_LIBS="$(B_SLOW_LIBS)"

b-xcheck:
	$(MAKE) --no-print-directory xcheck $(B_SYNTH_VARS) DFT_DIR=$(B_DFT)

b-xcheck-stitched:
	$(MAKE) --no-print-directory xcheck-stitched SCAN_NETLIST=$(B_FLOW_FINAL)/bragg.v DFT_DIR=$(B_DFT)

# Constraints against the limits on the placed layout, and the placed netlist against the RTL
.PHONY: b-early b-equivalence-placed

b-early: $(B_FLOW_WORK)/placed.def
	signoff run signoff/bragg_b.toml --early $(B_FLOW_WORK)/placed.def --out $(B_ROOT)/signoff_early

b-equivalence-placed: $(B_FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory equivalence-placed $(B_SYNTH_VARS) PLACED_NETLIST=$(B_FLOW_WORK)/placed.v

# Small layout picture for the README, from the final layout's picture
.PHONY: picture-b
picture-b: $(B_FLOW_FINAL)/bragg.png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_b_layout.png

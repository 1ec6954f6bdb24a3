# Revision F: revision E with spare cells and thinned grid stacks

# Folders
# Revision F shares no build path with the released levels.
F_ROOT     ?= $(CURDIR)/build/bragg_f
F_DESIGN   := design_f.json
F_SYNTH     = $(F_ROOT)/synth
F_NETLIST   = $(F_SYNTH)/$(TOP)_synth.v
F_THREADS  ?= 8

# Updated kit, as for revision B
F_SLOW_LIBS = $(B_SLOW_LIBS)
F_BANNED    = $(B_BANNED)
F_REPORT    = python3 scripts/cell_report_f.py --top $(TOP) $(addprefix --lib ,$(F_SLOW_LIBS)) --check --no-banned
F_SYNTH_VARS = DESIGN=$(F_DESIGN) SYNTH_DIR=$(F_SYNTH) FLOW_SDC=constraints/revision_d/bragg.sdc SLOW_LIBS="$(F_SLOW_LIBS)" SYNTH_SCRIPT=tools/synth_b.tcl \
	THREADS=$(F_THREADS) SYNTH_DONT_USE="$$(grep '^sg13g2_' $(F_BANNED) | tr '\n' ' ')"

.PHONY: f-synth f-netlist f-cells f-bands

# Synthesis with the banned cells barred, then the cells by band
f-synth: f-netlist
	$(MAKE) --no-print-directory f-bands

f-netlist: eco-kit
	$(MAKE) --no-print-directory $(F_NETLIST) $(F_SYNTH_VARS)
	$(MAKE) --no-print-directory f-cells F_CELLS_NETLIST=$(F_NETLIST) F_CELLS_NAME=synth

# Note the design file in use, so that a netlist of another one is not taken
$(F_SYNTH)/design.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(F_DESIGN)" | cmp -s - $@ || echo "$(F_DESIGN)" > $@

$(F_NETLIST): $(F_SYNTH)/design.txt

# Cell report that fails on any banned instance
F_CELLS_NETLIST ?= $(F_NETLIST)
F_CELLS_NAME    ?= synth

f-cells:
	$(F_REPORT) $(F_CELLS_NETLIST) --json $(F_SYNTH)/cells_$(F_CELLS_NAME).json > $(F_SYNTH)/cells_$(F_CELLS_NAME).txt; \
		status=$$?; cat $(F_SYNTH)/cells_$(F_CELLS_NAME).txt; exit $$status

# Platform of the updated kit, as revision B's
F_PLATFORM = $(F_ROOT)/platforms/ihp-sg13g2

.PHONY: f-platform
f-platform: eco-kit
	python3 scripts/kit_platform.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(F_PLATFORM) \
		--cells $(ECO_CELL_LIBS) --revision $(ECO_REVISION) --set-rc $(ECO_KIT)/set_rc.tcl --rules $(ECO_RULES)

# Layout flow
F_FLOW_WORK    = $(F_ROOT)/flow
F_FLOW_RESULTS = $(F_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_f
F_FLOW_LOGS    = $(F_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_f
F_FLOW_REPORTS = $(F_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_f
F_FLOW_FINAL   = $(F_FLOW_WORK)/final
F_FLOW_HOOKS   = placed_report.tcl fft_nets.tcl cts_root.tcl cts_repair.tcl port_gates.tcl clock_root.tcl
F_FLOW_SOURCES = $(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/revision_b/*.tcl $(CURDIR)/flow/revision_e/*.tcl $(CURDIR)/flow/revision_f/*.tcl) \
	$(addprefix $(CURDIR)/flow/revision_c/,$(F_FLOW_HOOKS)) $(CURDIR)/flow/revision_d/cts_repair.tcl \
	$(CURDIR)/flow/revision_e/config.mk $(CURDIR)/flow/revision_f/config.mk $(CURDIR)/signoff/bragg_eco.pin_gates.csv $(CURDIR)/signoff/bragg_d.pin_gates.csv
F_FLOW_SDC     = $(F_ROOT)/flow.sdc

F_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revision_f/config.mk WORK_HOME=$(F_FLOW_WORK) FLOW_VARIANT=revision_f \
	PLATFORM_HOME=$(F_ROOT)/platforms C_KIT_DIR=$(ECO_KIT) RCX_RULES=$(F_PLATFORM)/rcx_patterns.rules \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(F_THREADS) \
	SYNTH_NETLIST_FILES=$(F_NETLIST) SDC_FILE=$(F_FLOW_SDC) FLOW_SDC=$(F_FLOW_SDC) \
	-o $(F_FLOW_RESULTS)/1_2_yosys.v -o $(F_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: f-global-place f-place f-cts f-grt f-route f-finish f-close f-final f-check f-check-routed f-global-route f-picture f-times

# Layout's constraints: the block's at revision D's period, then revision E's port constraints
F_FUNC_SDC      = $(CURDIR)/constraints/revision_d/func.sdc
F_LAYOUT_PORTS ?= constraints/revision_e/layout_ports.sdc

$(F_FLOW_SDC): constraints/revision_d/bragg.sdc $(F_LAYOUT_PORTS) FORCE
	mkdir -p $(@D)
	cat $(filter-out FORCE,$^) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Take in the netlist and constraints, and start every later stage again
$(F_FLOW_RESULTS)/1_2_yosys.v: $(F_NETLIST) $(F_FLOW_SDC) $(F_FLOW_SOURCES)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(F_FLOW_RESULTS) $(F_FLOW_LOGS) $(F_FLOW_REPORTS) $(F_FLOW_WORK)/objects
	mkdir -p $(F_FLOW_RESULTS)
	cp $(F_NETLIST) $(F_FLOW_RESULTS)/1_2_yosys.v
	cp $(F_FLOW_SDC) $(F_FLOW_RESULTS)/1_2_yosys.sdc

# Synthesized cell area of each band against the free rows of the floorplan
f-bands: $(F_FLOW_RESULTS)/1_2_yosys.v | f-platform
	$(F_FLOW_MAKE) floorplan
	FLOW_ODB=$(F_FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(F_FLOW_WORK)/floorplan.def FLOW_NETLIST_OUT=$(F_FLOW_WORK)/floorplan.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl > $(F_FLOW_WORK)/floorplan_def.log 2>&1 \
		|| { tail -20 $(F_FLOW_WORK)/floorplan_def.log; exit 1; }
	python3 scripts/band_area_e.py --config $(CURDIR)/flow/revision_e/config.mk $(FLOORPLAN_LEFS) \
		--def $(F_FLOW_WORK)/floorplan.def --cells $(F_SYNTH)/cells_synth.json

f-global-place: $(F_FLOW_RESULTS)/1_2_yosys.v | f-platform
	$(F_FLOW_MAKE) $(F_FLOW_RESULTS)/3_3_place_gp.odb

f-place: $(F_FLOW_WORK)/placed.def

$(F_FLOW_WORK)/placed.def: $(F_FLOW_RESULTS)/1_2_yosys.v | f-platform
	$(F_FLOW_MAKE) place
	grep -h "^FFT region\|^fft nets:" $(F_FLOW_LOGS)/2_2_floorplan_macro.log $(F_FLOW_LOGS)/3_5_place_dp.log
	FLOW_ODB=$(F_FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(F_FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

# Clock tree from an inverter root, with the port registers' clock brought to revision B's
f-cts: $(F_FLOW_WORK)/placed.def | f-platform
	$(F_FLOW_MAKE) cts
	grep -h "^clock root:\|^port clock:" $(F_FLOW_LOGS)/4_1_cts.log

f-grt: f-cts
	$(F_FLOW_MAKE) grt

f-route: f-grt
	$(F_FLOW_MAKE) route

f-finish: f-route
	$(F_FLOW_MAKE) finish

# Close the last misses on the routed database, as revision D does
F_CLOSE         = $(F_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_f_close
# The closure's timer read +0.050 and +0.073 ns where sign-off read +0.043
# and +0.039 ns, on paths that end in a long net behind a small gate, so
# revision F closes to 0.09 ns.
F_CLOSE_SETUP  ?= 0.09
F_CLOSE_HOLD   ?= 0.02
F_CLOSE_SETUP_FLOOR ?= 0.05
F_CLOSE_ROUNDS ?= 4
F_CLOSE_LEFS    = $(ECO_LEFS)
F_CLOSE_HOOK   ?= $(CURDIR)/tools/eco_repair_e.tcl
F_CLOSE_SDC     = $(CURDIR)/constraints/revision_e/close.sdc

$(F_CLOSE)/6_final_nominal.spef: $(F_FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl | f-platform
	mkdir -p $(F_CLOSE)
	HANDOFF_LEFS="$(F_CLOSE_LEFS)" HANDOFF_DEF=$(F_FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(F_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(F_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(F_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(F_CLOSE)/6_final_slow.spef: F_UNIT = $(word 1,$(ECO_SPREAD))
$(F_CLOSE)/6_final_fast.spef: F_UNIT = $(word 2,$(ECO_SPREAD))
$(F_CLOSE)/6_final_%.spef: $(F_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(F_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(F_UNIT) PF' $@.part
	mv $@.part $@

$(F_CLOSE)/6_final.def: CLOSE_DIR = $(F_CLOSE)
$(F_CLOSE)/6_final.def: CLOSE_ODB = $(F_FLOW_RESULTS)/6_final.odb
$(F_CLOSE)/6_final.def: CLOSE_SPEF = $(F_CLOSE)/6_final
$(F_CLOSE)/6_final.def: CLOSE_THREADS = $(F_THREADS)
$(F_CLOSE)/6_final.def: CLOSE_LEFS = $(F_CLOSE_LEFS)
$(F_CLOSE)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(F_CLOSE)/6_final.def: CLOSE_ROUNDS = $(F_CLOSE_ROUNDS)
$(F_CLOSE)/6_final.def: CLOSE_SETUP_FLOOR = $(F_CLOSE_SETUP_FLOOR)
$(F_CLOSE)/6_final.def: CLOSE_STAGE = ECO_SDC=$(F_CLOSE_SDC) ECO_SETUP_MARGIN=$(F_CLOSE_SETUP) ECO_HOLD_MARGIN=$(F_CLOSE_HOLD) \
	ECO_REPAIR_HOOK=$(F_CLOSE_HOOK) $(ECO_SESSION)
$(F_CLOSE)/6_final.def: $(F_CLOSE)/6_final_slow.spef $(F_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(F_CLOSE_SDC) $(F_LAYOUT_PORTS) $(F_CLOSE_HOOK) | eco-cells
	cp $(F_FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

f-close: $(F_CLOSE)/6_final.def

# Last stage before the GDS
# The GDS is merged from the 6_final database in F_FINAL_DIR, which the
# target F_FINAL_STAGE writes. A stage that works on the closed database
# goes in here by naming its own target and results folder, which must lie
# beside F_CLOSE.
F_FINAL_STAGE ?= f-close
F_FINAL_DIR   ?= $(F_CLOSE)
F_FINAL_ODB    = $(F_FINAL_DIR)/6_final.odb

# Merge the GDS of the last database and copy the views where sign-off reads them
f-final: f-finish
	$(MAKE) --no-print-directory $(F_FINAL_STAGE)
	mkdir -p $(F_FLOW_WORK)/logs/ihp-sg13g2/bragg/$(notdir $(F_FINAL_DIR)) $(F_FLOW_WORK)/reports/ihp-sg13g2/bragg/$(notdir $(F_FINAL_DIR))
	$(F_FLOW_MAKE) FLOW_VARIANT=$(notdir $(F_FINAL_DIR)) do-gds > $(F_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -30 $(F_FINAL_DIR)/gds.log; exit 1; }
	mkdir -p $(F_FLOW_FINAL)
	cp $(F_FINAL_DIR)/6_final.def $(F_FLOW_FINAL)/bragg.def
	cp $(F_FINAL_DIR)/6_final.gds $(F_FLOW_FINAL)/bragg.gds
	cp $(F_FINAL_DIR)/6_final.v $(F_FLOW_FINAL)/bragg.v
	$(MAKE) --no-print-directory f-cells F_CELLS_NETLIST=$(F_FLOW_FINAL)/bragg.v F_CELLS_NAME=routed
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(F_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(F_FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Floorplan, band, pin-span and scan targets, on the placed and on the routed layout
F_FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan_f.py --config $(CURDIR)/flow/revision_e/config.mk $(FLOORPLAN_LEFS) \
	--band-b 'g_solver[0].u_solver.' --band-b 'g_solver[1].u_solver.'
F_PLACED_BANDS = --band-b u_output.
F_POWER_FEEDS = python3 $(CURDIR)/scripts/power_feeds_e.py --config $(CURDIR)/flow/revision_e/config.mk \
	--grid $(CURDIR)/flow/grid.tcl $(FLOORPLAN_LEFS)
F_POWER_FEEDS_FILE = $(CURDIR)/signoff/bragg_e.feeds.toml

f-check: $(F_FLOW_WORK)/placed.def
	$(F_FLOORPLAN_CHECK) $(F_PLACED_BANDS) --def $< --netlist $(F_NETLIST)
	$(F_POWER_FEEDS) --check $(F_POWER_FEEDS_FILE) --def $<
	$(MAKE) --no-print-directory f-cells F_CELLS_NETLIST=$(F_FLOW_WORK)/placed.v F_CELLS_NAME=placed

# The routed check takes in the clock pin's gate area
f-check-routed: f-clock-root
	$(F_FLOORPLAN_CHECK) --routed --def $(F_FLOW_FINAL)/bragg.def --netlist $(F_NETLIST)
	$(F_POWER_FEEDS) --check $(F_POWER_FEEDS_FILE) --def $(F_FLOW_FINAL)/bragg.def

# Spare clusters against their count, mix, ties and spacing
F_SPARES_CHECK   = python3 $(CURDIR)/scripts/check_spares.py --config $(CURDIR)/flow/revision_e/config.mk \
	--config $(CURDIR)/flow/revision_f/config.mk $(FLOORPLAN_LEFS)
F_SPARES_TEST   ?= $(F_ROOT)/spares_test
F_SPARES_CLUSTER = spare_07_1

.PHONY: f-spares f-spares-test
# The clock gates join the tree's leaves after the tree, so the placed
# layout leaves their clock pins open.
f-spares: $(F_FLOW_WORK)/placed.def
	$(F_SPARES_CHECK) --before-tree --def $<

# Show the check refusing a cluster without its XOR and a layout without one cluster
f-spares-test:
	@test -f $(F_FLOW_WORK)/placed.def || { echo "test: no placed layout of revision F at $(F_FLOW_WORK)/placed.def"; exit 1; }
	mkdir -p $(F_SPARES_TEST)
	awk -v cell='$(F_SPARES_CLUSTER)_xor0' '$$1 == "-" && $$2 == cell { dropped = 1; next } \
		/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } { gsub("\\( " cell " [A-Z0-9_]+ \\)", "") } { print } \
		END { exit !dropped }' $(F_FLOW_WORK)/placed.def > $(F_SPARES_TEST)/no_xor.def
	status=0; $(F_SPARES_CHECK) --before-tree --def $(F_SPARES_TEST)/no_xor.def > $(F_SPARES_TEST)/no_xor.log || status=$$?; test $$status -eq 1
	grep "^FAIL" $(F_SPARES_TEST)/no_xor.log
	grep -q "^FAIL mix: $(F_SPARES_CLUSTER): 0 xor of 1$$" $(F_SPARES_TEST)/no_xor.log
	! grep "^FAIL" $(F_SPARES_TEST)/no_xor.log | grep -qv "^FAIL mix:"
	@echo "test: spare check refused the cluster without its XOR"
	awk -v prefix='$(F_SPARES_CLUSTER)_' '$$1 == "-" && index($$2, prefix) == 1 && $$4 == "+" { dropped++; next } \
		/^COMPONENTS [0-9]+ ;/ { count = $$2 } { gsub("\\( " prefix "[a-z]+[0-9]+ [A-Z0-9_]+ \\)", "") } \
		{ lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) { line = lines[n]; \
			if (line ~ /^COMPONENTS [0-9]+ ;/) line = "COMPONENTS " (count - dropped) " ;"; print line } exit !dropped }' \
		$(F_FLOW_WORK)/placed.def > $(F_SPARES_TEST)/no_cluster.def
	status=0; $(F_SPARES_CHECK) --before-tree --def $(F_SPARES_TEST)/no_cluster.def > $(F_SPARES_TEST)/no_cluster.log || status=$$?; test $$status -eq 1
	grep "^FAIL" $(F_SPARES_TEST)/no_cluster.log
	grep -q "^FAIL count: 79 clusters (target 80)" $(F_SPARES_TEST)/no_cluster.log
	grep -q "^FAIL spacing: band B" $(F_SPARES_TEST)/no_cluster.log
	@echo "test: spare check refused the layout without $(F_SPARES_CLUSTER)"

# Rail stacks of revision F's grid, on the placed and on the routed layout
F_STACKS_CHECK = python3 $(CURDIR)/scripts/check_stacks.py --config $(CURDIR)/flow/revision_f/config.mk \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
F_STACKS_TEST ?= $(F_ROOT)/stacks_test
F_STACKS_DEF  ?= $(F_FLOW_WORK)/placed.def
# West end stack of the VDD rail across the middle row's gap
F_STACKS_POINT = ( 486800 551880 )
F_STACKS_PIECE = VDD rail at y = 551.88 um from x = 438.72 to 599.04 um

.PHONY: f-stacks f-stacks-routed f-stacks-test

f-stacks: $(F_FLOW_WORK)/placed.def
	$(F_STACKS_CHECK) --def $<

f-stacks-routed:
	$(F_STACKS_CHECK) --def $(F_FLOW_FINAL)/bragg.def

# Show the check refusing a copy of the layout without that end stack
f-stacks-test:
	@test -f $(F_STACKS_DEF) || { echo "test: no layout at $(F_STACKS_DEF)"; exit 1; }
	mkdir -p $(F_STACKS_TEST)
	awk -v point='$(F_STACKS_POINT)' 'index($$0, point " via") { removed++; next } { print } END { exit removed != 5 }' \
		$(F_STACKS_DEF) > $(F_STACKS_TEST)/west_end_removed.def
	status=0; $(F_STACKS_CHECK) --def $(F_STACKS_TEST)/west_end_removed.def > $(F_STACKS_TEST)/west_end_removed.log \
		|| status=$$?; test $$status -eq 1
	grep "^FAIL" $(F_STACKS_TEST)/west_end_removed.log
	grep -q "^FAIL ends: $(F_STACKS_PIECE) has no stack at its west end strap x = 486.80 um" $(F_STACKS_TEST)/west_end_removed.log
	! grep "^FAIL" $(F_STACKS_TEST)/west_end_removed.log | grep -v "$(F_STACKS_PIECE)\|^FAIL [a-z]*: VDD: 1 "
	@echo "test: stack check refused the gap rail without its west end stack"

# Congestion map of the placed layout
f-global-route: $(F_FLOW_WORK)/placed.def
	FLOW_ODB=$(F_FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(F_FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(F_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(F_FLOW_WORK)/congestion.log

f-picture: $(F_FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(F_FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

f-times:
	$(F_FLOW_MAKE) elapsed

# Gate area on the clock pin of the closed database
.PHONY: f-clock-root
F_CLOCK_ROOT = CLOCK_PIN_GATE=1.9344 $(PNR_EXE) -exit -no_init $(CURDIR)/flow/revision_c/clock_root.tcl

f-clock-root:
	CLOCK_ROOT_ODB=$(F_FINAL_ODB) $(F_CLOCK_ROOT)

# Scan shift through every chain and unknown outputs after reset
F_DFT = $(F_ROOT)/dft

.PHONY: f-scan-shift f-xcheck f-xcheck-stitched

f-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(F_FLOW_FINAL)/bragg.v DFT_DIR=$(F_DFT) SLOW_LIBS="$(F_SLOW_LIBS)"

f-xcheck:
	$(MAKE) --no-print-directory xcheck $(F_SYNTH_VARS) DFT_DIR=$(F_DFT)

f-xcheck-stitched:
	$(MAKE) --no-print-directory xcheck-stitched SCAN_NETLIST=$(F_FLOW_FINAL)/bragg.v DFT_DIR=$(F_DFT)

# Constraints against the limits on the placed layout, and the placed netlist against the RTL
.PHONY: f-early f-equivalence-placed

f-early: $(F_FLOW_WORK)/placed.def
	signoff run signoff/bragg_f.toml --early $(F_FLOW_WORK)/placed.def --out $(F_ROOT)/signoff_early

f-equivalence-placed: $(F_FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory equivalence-placed $(F_SYNTH_VARS) PLACED_NETLIST=$(F_FLOW_WORK)/placed.v

# Small layout picture for the README, with the spare clusters marked in yellow
.PHONY: picture-f
picture-f:
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(F_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(F_ROOT)/die.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/revision_f/picture.tcl
	python3 scripts/spare_marks.py $(F_FLOW_FINAL)/bragg.def --out $(F_ROOT)/spare_marks.txt
	convert $(F_ROOT)/die.png -fill none -stroke yellow -strokewidth 8 -draw "$$(cat $(F_ROOT)/spare_marks.txt)" \
		-resize 640x -colors 64 PNG8:doc/images/bragg_f_layout.png

-include flow/revision_f/handoff.mk

# Setup slack by unit and path class at the slow corner
# Read with sign-off's functional constraints on the placed database (ideal
# clocks) or on the database after the tree and hold repair.
F_CLASSES_STAGE ?= 4_cts
F_CLASSES_SDC   ?= $(F_FUNC_SDC)
F_CLASSES_OUT    = $(F_ROOT)/classes/$(F_CLASSES_STAGE)

.PHONY: f-classes
f-classes: | f-platform
	mkdir -p $(dir $(F_CLASSES_OUT))
	PATH_SLACK_DB=$(F_FLOW_RESULTS)/$(F_CLASSES_STAGE).odb PATH_SLACK_LIBS="$(F_SLOW_LIBS)" PATH_SLACK_SDC="$(F_CLASSES_SDC)" \
		PATH_SLACK_RC=$(F_PLATFORM)/setRC.tcl PATH_SLACK_OUT=$(F_CLASSES_OUT).csv PATH_SLACK_THREADS=$(F_THREADS) \
		$(PNR_EXE) -exit -no_init -threads $(F_THREADS) $(CURDIR)/flow/revision_d/path_slack.tcl > $(F_CLASSES_OUT).log 2>&1 \
		|| { tail -20 $(F_CLASSES_OUT).log; exit 1; }
	grep "^path slack:" $(F_CLASSES_OUT).log
	python3 scripts/path_classes.py $(F_CLASSES_OUT).csv --label $(F_CLASSES_STAGE) | tee $(F_CLASSES_OUT).txt


# Power breakdown by unit and group, from the last sign-off run
.PHONY: f-breakdown
f-breakdown:
	$(POWER_BREAKDOWN) build/signoff/bragg_f/power/instances.tsv --netlist $(F_FLOW_FINAL)/bragg.v \
		--total $$(python3 -c "import json; print(json.load(open('build/signoff/bragg_f/report.json'))['figures']['power_mw'])") \
		--csv $(F_ROOT)/power_breakdown.csv

# The synthesized netlist against the RTL
# Sign-off's equivalence check proves the final netlist equal to the
# synthesized one, so the two proofs together reach the final netlist.
.PHONY: f-equivalence
f-equivalence:
	$(MAKE) --no-print-directory equivalence $(F_SYNTH_VARS)

# Picture of global routing's overflow after the tree, over the routed layout's macros
.PHONY: f-congestion-map
f-congestion-map:
	python3 scripts/congestion_map.py --report $(F_FLOW_REPORTS)/congestion.rpt --def $(F_FLOW_FINAL)/bragg.def \
		--lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef --out $(F_ROOT)/congestion.ppm
	convert $(F_ROOT)/congestion.ppm -resize 640x -colors 32 PNG8:doc/images/bragg_f_congestion.png

# Spares and stacks on the routed layout
.PHONY: f-spares-routed
f-spares-routed:
	$(F_SPARES_CHECK) --def $(F_FLOW_FINAL)/bragg.def

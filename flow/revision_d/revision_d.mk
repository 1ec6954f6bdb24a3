# Revision D: revision C's function at 112.64 MHz, laid out anew

# Folders
# Revision D shares no build path with bragg, bragg_eco, bragg_b or bragg_c.
D_ROOT     ?= $(CURDIR)/build/bragg_d
D_DESIGN   := design_d.json
D_SYNTH     = $(D_ROOT)/synth
D_NETLIST   = $(D_SYNTH)/$(TOP)_synth.v
D_THREADS  ?= 8

# Updated kit, as for revision B
D_SLOW_LIBS = $(B_SLOW_LIBS)
D_BANNED    = $(B_BANNED)
D_REPORT    = python3 scripts/cell_report.py --top $(TOP) $(addprefix --lib ,$(D_SLOW_LIBS)) --check --no-banned
D_SYNTH_VARS = DESIGN=$(D_DESIGN) SYNTH_DIR=$(D_SYNTH) FLOW_SDC=constraints/revision_d/bragg.sdc SLOW_LIBS="$(D_SLOW_LIBS)" SYNTH_SCRIPT=tools/synth_b.tcl \
	THREADS=$(D_THREADS) SYNTH_DONT_USE="$$(grep '^sg13g2_' $(D_BANNED) | tr '\n' ' ')"

.PHONY: d-synth d-cells d-bands

# Synthesis with the banned cells barred, then the cells by band
d-synth: eco-kit
	$(MAKE) --no-print-directory $(D_NETLIST) $(D_SYNTH_VARS)
	$(MAKE) --no-print-directory d-cells D_CELLS_NETLIST=$(D_NETLIST) D_CELLS_NAME=synth
	$(MAKE) --no-print-directory d-bands

# Note the design file in use, so that a netlist of another one is not taken
$(D_SYNTH)/design.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(D_DESIGN)" | cmp -s - $@ || echo "$(D_DESIGN)" > $@

$(D_NETLIST): $(D_SYNTH)/design.txt

# Cell report that fails on any banned instance
D_CELLS_NETLIST ?= $(D_NETLIST)
D_CELLS_NAME    ?= synth

d-cells:
	$(D_REPORT) $(D_CELLS_NETLIST) --json $(D_SYNTH)/cells_$(D_CELLS_NAME).json > $(D_SYNTH)/cells_$(D_CELLS_NAME).txt; \
		status=$$?; cat $(D_SYNTH)/cells_$(D_CELLS_NAME).txt; exit $$status

# Platform of the updated kit, as revision B's
D_PLATFORM = $(D_ROOT)/platforms/ihp-sg13g2

.PHONY: d-platform
d-platform: eco-kit
	python3 scripts/kit_platform.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(D_PLATFORM) \
		--cells $(ECO_CELL_LIBS) --revision $(ECO_REVISION) --set-rc $(ECO_KIT)/set_rc.tcl --rules $(ECO_RULES)

# Layout flow
D_FLOW_WORK    = $(D_ROOT)/flow
D_FLOW_RESULTS = $(D_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_d
D_FLOW_LOGS    = $(D_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_d
D_FLOW_REPORTS = $(D_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_d
D_FLOW_FINAL   = $(D_FLOW_WORK)/final
D_FLOW_HOOKS   = macros.tcl placed_report.tcl fft_nets.tcl cts_root.tcl cts_repair.tcl cts_latency.tcl \
	port_registers.tcl port_gates.tcl clock_root.tcl
D_FLOW_OWN     = global_place.tcl cts_repair.tcl
D_FLOW_SOURCES = $(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/revision_b/*.tcl) $(addprefix $(CURDIR)/flow/revision_d/,$(D_FLOW_OWN)) \
	$(addprefix $(CURDIR)/flow/revision_c/,$(D_FLOW_HOOKS)) $(CURDIR)/flow/config.mk \
	$(CURDIR)/flow/revision_c/config.mk $(CURDIR)/flow/revision_d/config.mk \
	$(CURDIR)/signoff/bragg_eco.pin_gates.csv $(CURDIR)/signoff/bragg_d.pin_gates.csv
D_FLOW_SDC     = $(D_ROOT)/flow.sdc

D_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revision_d/config.mk WORK_HOME=$(D_FLOW_WORK) FLOW_VARIANT=revision_d \
	PLATFORM_HOME=$(D_ROOT)/platforms C_KIT_DIR=$(ECO_KIT) RCX_RULES=$(D_PLATFORM)/rcx_patterns.rules \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(D_THREADS) \
	SYNTH_NETLIST_FILES=$(D_NETLIST) SDC_FILE=$(D_FLOW_SDC) FLOW_SDC=$(D_FLOW_SDC) \
	-o $(D_FLOW_RESULTS)/1_2_yosys.v -o $(D_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: d-global-place d-place d-cts d-grt d-route d-finish d-close d-final d-check d-check-routed d-global-route d-picture d-times

# Layout's constraints: the block's at revision D's period, then revision D's port hold target
D_FUNC_SDC      = $(CURDIR)/constraints/revision_d/func.sdc
D_LAYOUT_PORTS ?= constraints/revision_d/layout_ports_reference.sdc

$(D_FLOW_SDC): constraints/revision_d/bragg.sdc $(D_LAYOUT_PORTS) FORCE
	mkdir -p $(@D)
	cat $(filter-out FORCE,$^) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Take in the netlist and constraints, and start every later stage again
$(D_FLOW_RESULTS)/1_2_yosys.v: $(D_NETLIST) $(D_FLOW_SDC) $(D_FLOW_SOURCES)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(D_FLOW_RESULTS) $(D_FLOW_LOGS) $(D_FLOW_REPORTS) $(D_FLOW_WORK)/objects
	mkdir -p $(D_FLOW_RESULTS)
	cp $(D_NETLIST) $(D_FLOW_RESULTS)/1_2_yosys.v
	cp $(D_FLOW_SDC) $(D_FLOW_RESULTS)/1_2_yosys.sdc

# Synthesized cell area of each band against the free rows of the floorplan
d-bands: $(D_FLOW_RESULTS)/1_2_yosys.v | d-platform
	$(D_FLOW_MAKE) floorplan
	FLOW_ODB=$(D_FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(D_FLOW_WORK)/floorplan.def FLOW_NETLIST_OUT=$(D_FLOW_WORK)/floorplan.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl > $(D_FLOW_WORK)/floorplan_def.log 2>&1 \
		|| { tail -20 $(D_FLOW_WORK)/floorplan_def.log; exit 1; }
	python3 scripts/band_area.py --config $(CURDIR)/flow/revision_c/config.mk $(FLOORPLAN_LEFS) \
		--def $(D_FLOW_WORK)/floorplan.def --cells $(D_SYNTH)/cells_synth.json

d-global-place: $(D_FLOW_RESULTS)/1_2_yosys.v | d-platform
	$(D_FLOW_MAKE) $(D_FLOW_RESULTS)/3_3_place_gp.odb

d-place: $(D_FLOW_WORK)/placed.def

$(D_FLOW_WORK)/placed.def: $(D_FLOW_RESULTS)/1_2_yosys.v | d-platform
	$(D_FLOW_MAKE) place
	grep -h "^FFT region\|^fft nets:" $(D_FLOW_LOGS)/2_2_floorplan_macro.log $(D_FLOW_LOGS)/3_5_place_dp.log
	FLOW_ODB=$(D_FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(D_FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

# Clock tree from an inverter root, with the port registers' clock brought to revision B's
d-cts: $(D_FLOW_WORK)/placed.def | d-platform
	$(D_FLOW_MAKE) cts
	grep -h "^clock root:\|^port clock:" $(D_FLOW_LOGS)/4_1_cts.log

d-grt: d-cts
	$(D_FLOW_MAKE) grt

d-route: d-grt
	$(D_FLOW_MAKE) route

d-finish: d-route
	$(D_FLOW_MAKE) finish

# Close the last misses on the routed database, as revision C does
D_CLOSE         = $(D_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_d_close
D_CLOSE_SETUP  ?= 0.05
D_CLOSE_HOLD   ?= 0.02
D_CLOSE_SETUP_FLOOR ?= 0.05
D_CLOSE_ROUNDS ?= 4
D_CLOSE_LEFS    = $(ECO_LEFS)
D_CLOSE_HOOK   ?= $(CURDIR)/tools/eco_repair_d.tcl
D_CLOSE_SDC     = $(CURDIR)/constraints/revision_d/close_reference.sdc

$(D_CLOSE)/6_final_nominal.spef: $(D_FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl | d-platform
	mkdir -p $(D_CLOSE)
	HANDOFF_LEFS="$(D_CLOSE_LEFS)" HANDOFF_DEF=$(D_FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(D_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(D_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(D_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(D_CLOSE)/6_final_slow.spef: D_UNIT = $(word 1,$(ECO_SPREAD))
$(D_CLOSE)/6_final_fast.spef: D_UNIT = $(word 2,$(ECO_SPREAD))
$(D_CLOSE)/6_final_%.spef: $(D_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(D_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(D_UNIT) PF' $@.part
	mv $@.part $@

$(D_CLOSE)/6_final.def: CLOSE_DIR = $(D_CLOSE)
$(D_CLOSE)/6_final.def: CLOSE_ODB = $(D_FLOW_RESULTS)/6_final.odb
$(D_CLOSE)/6_final.def: CLOSE_SPEF = $(D_CLOSE)/6_final
$(D_CLOSE)/6_final.def: CLOSE_THREADS = $(D_THREADS)
$(D_CLOSE)/6_final.def: CLOSE_LEFS = $(D_CLOSE_LEFS)
$(D_CLOSE)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(D_CLOSE)/6_final.def: CLOSE_ROUNDS = $(D_CLOSE_ROUNDS)
$(D_CLOSE)/6_final.def: CLOSE_SETUP_FLOOR = $(D_CLOSE_SETUP_FLOOR)
$(D_CLOSE)/6_final.def: CLOSE_STAGE = ECO_SDC=$(D_CLOSE_SDC) ECO_SETUP_MARGIN=$(D_CLOSE_SETUP) ECO_HOLD_MARGIN=$(D_CLOSE_HOLD) \
	ECO_REPAIR_HOOK=$(D_CLOSE_HOOK) $(ECO_SESSION)
$(D_CLOSE)/6_final.def: $(D_CLOSE)/6_final_slow.spef $(D_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(D_CLOSE_SDC) $(D_LAYOUT_PORTS) $(D_CLOSE_HOOK) | eco-cells
	cp $(D_FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

d-close: $(D_CLOSE)/6_final.def

# Last stage before the GDS
# The GDS is merged from the 6_final database in D_FINAL_DIR, which the
# target D_FINAL_STAGE writes. A stage that works on the closed database
# goes in here by naming its own target and results folder, which must lie
# beside D_CLOSE.
D_FINAL_STAGE ?= d-close
D_FINAL_DIR   ?= $(D_CLOSE)
D_FINAL_ODB    = $(D_FINAL_DIR)/6_final.odb

# Merge the GDS of the last database and copy the views where sign-off reads them
d-final: d-finish
	$(MAKE) --no-print-directory $(D_FINAL_STAGE)
	mkdir -p $(D_FLOW_WORK)/logs/ihp-sg13g2/bragg/$(notdir $(D_FINAL_DIR)) $(D_FLOW_WORK)/reports/ihp-sg13g2/bragg/$(notdir $(D_FINAL_DIR))
	$(D_FLOW_MAKE) FLOW_VARIANT=$(notdir $(D_FINAL_DIR)) do-gds > $(D_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -30 $(D_FINAL_DIR)/gds.log; exit 1; }
	mkdir -p $(D_FLOW_FINAL)
	cp $(D_FINAL_DIR)/6_final.def $(D_FLOW_FINAL)/bragg.def
	cp $(D_FINAL_DIR)/6_final.gds $(D_FLOW_FINAL)/bragg.gds
	cp $(D_FINAL_DIR)/6_final.v $(D_FLOW_FINAL)/bragg.v
	$(MAKE) --no-print-directory d-cells D_CELLS_NETLIST=$(D_FLOW_FINAL)/bragg.v D_CELLS_NAME=routed
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(D_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(D_FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Floorplan and scan targets, on the placed and on the routed layout, as for revision B
# Revision D's settings take revision C's floorplan, grid and scan settings
# unchanged by an include, which the check does not follow, so it reads
# revision C's file.
D_FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan.py --config $(CURDIR)/flow/revision_c/config.mk $(FLOORPLAN_LEFS) \
	--band-b 'g_solver[0].u_solver.' --band-b 'g_solver[1].u_solver.'
D_PLACED_BANDS = --band-b u_output.

d-check: $(D_FLOW_WORK)/placed.def
	$(D_FLOORPLAN_CHECK) $(D_PLACED_BANDS) --def $< --netlist $(D_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $<
	$(MAKE) --no-print-directory d-cells D_CELLS_NETLIST=$(D_FLOW_WORK)/placed.v D_CELLS_NAME=placed

# The routed check takes in the clock pin's gate area
d-check-routed: d-clock-root
	$(D_FLOORPLAN_CHECK) --routed --def $(D_FLOW_FINAL)/bragg.def --netlist $(D_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $(D_FLOW_FINAL)/bragg.def

# Gate area behind every pin of revision C's abstract, which revision D keeps
# Run it only when revision C's views change.
.PHONY: d-pin-gates
d-pin-gates:
	python3 scripts/pin_gates.py $(HANDOFF_C_OUT)/bragg.lef --out signoff/bragg_d.pin_gates.csv
	sed -i '1s/.*/# Generated by scripts\/pin_gates.py from the abstract bragg.lef of revision C (release 3.0)/' \
		signoff/bragg_d.pin_gates.csv

# Congestion map of the placed layout
d-global-route: $(D_FLOW_WORK)/placed.def
	FLOW_ODB=$(D_FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(D_FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(D_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(D_FLOW_WORK)/congestion.log

d-picture: $(D_FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(D_FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

d-times:
	$(D_FLOW_MAKE) elapsed

# Gate area on the clock pin of the closed database
.PHONY: d-clock-root
D_CLOCK_ROOT = CLOCK_PIN_GATE=1.9344 $(PNR_EXE) -exit -no_init $(CURDIR)/flow/revision_c/clock_root.tcl

d-clock-root:
	CLOCK_ROOT_ODB=$(D_FINAL_ODB) $(D_CLOCK_ROOT)

# Clock arrival at the port registers against revision C's
# Reported after the clock tree, on the placement's wire estimate, against
# revision C's after its tree, and routed, with the closure stage's
# extraction, against revision C's closed database. No limit applies.
D_PORT_CLOCK        = $(D_ROOT)/port_clock
D_PORT_CLOCK_C_ODB  ?= $(C_FLOW_RESULTS)/6_final.odb
D_PORT_CLOCK_C_SPEF ?= $(C_CLOSE)/6_final
D_PORT_CLOCK_C_CTS  ?= $(C_FLOW_RESULTS)/4_cts.odb
D_PORT_CLOCK_COMPARE = python3 $(CURDIR)/scripts/port_clock_report.py

define d_port_clock_run
	mkdir -p $(D_PORT_CLOCK)
	$(C_PORT_CLOCK_SESSION) $(2) PORT_CLOCK_OUT=$(D_PORT_CLOCK)/$(1).csv.part \
		$(PNR_EXE) -exit -no_init -threads $(D_THREADS) $(CURDIR)/flow/revision_c/port_clock.tcl > $(D_PORT_CLOCK)/$(1).log 2>&1 \
		|| { tail -20 $(D_PORT_CLOCK)/$(1).log; exit 1; }
	grep "^port clock:" $(D_PORT_CLOCK)/$(1).log
	mv $(D_PORT_CLOCK)/$(1).csv.part $(D_PORT_CLOCK)/$(1).csv
endef

.PHONY: d-port-clock d-port-clock-cts d-port-clock-routed

D_PORT_CLOCK_SOURCES = $(CURDIR)/flow/revision_c/port_clock.tcl $(CURDIR)/flow/revision_c/port_registers.tcl

$(D_PORT_CLOCK)/bragg_c.csv: $(D_PORT_CLOCK_C_ODB) $(D_PORT_CLOCK_SOURCES) | eco-cells
	$(call d_port_clock_run,bragg_c,PORT_CLOCK_ODB=$(D_PORT_CLOCK_C_ODB) PORT_CLOCK_SDC=$(C_FLOW_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(D_PORT_CLOCK_C_SPEF)))

$(D_PORT_CLOCK)/bragg_c_cts.csv: $(D_PORT_CLOCK_C_CTS) $(D_PORT_CLOCK_SOURCES) | eco-cells d-platform
	$(call d_port_clock_run,bragg_c_cts,PORT_CLOCK_ODB=$(D_PORT_CLOCK_C_CTS) PORT_CLOCK_SDC=$(C_FLOW_SDC) \
		PORT_CLOCK_RC=$(D_PLATFORM)/setRC.tcl)

d-port-clock-cts: $(D_PORT_CLOCK)/bragg_c_cts.csv | d-platform
	$(call d_port_clock_run,cts,PORT_CLOCK_ODB=$(D_FLOW_RESULTS)/4_cts.odb PORT_CLOCK_SDC=$(D_FLOW_SDC) \
		PORT_CLOCK_RC=$(D_PLATFORM)/setRC.tcl)
	$(D_PORT_CLOCK_COMPARE) --label "after the clock tree" $< $(D_PORT_CLOCK)/cts.csv

d-port-clock-routed: $(D_PORT_CLOCK)/bragg_c.csv $(D_CLOSE)/6_final_slow.spef $(D_CLOSE)/6_final_fast.spef
	$(call d_port_clock_run,routed,PORT_CLOCK_ODB=$(D_FLOW_RESULTS)/6_final.odb PORT_CLOCK_SDC=$(D_FLOW_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(D_CLOSE)/6_final))
	$(D_PORT_CLOCK_COMPARE) --label "routed" $< $(D_PORT_CLOCK)/routed.csv

d-port-clock: d-port-clock-cts d-port-clock-routed

# Scan shift through every chain and unknown outputs after reset
D_DFT = $(D_ROOT)/dft

.PHONY: d-scan-shift d-xcheck d-xcheck-stitched

d-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(D_FLOW_FINAL)/bragg.v DFT_DIR=$(D_DFT) SLOW_LIBS="$(D_SLOW_LIBS)"

d-xcheck:
	$(MAKE) --no-print-directory xcheck $(D_SYNTH_VARS) DFT_DIR=$(D_DFT)

d-xcheck-stitched:
	$(MAKE) --no-print-directory xcheck-stitched SCAN_NETLIST=$(D_FLOW_FINAL)/bragg.v DFT_DIR=$(D_DFT)

# Constraints against the limits on the placed layout, and the placed netlist against the RTL
.PHONY: d-early d-equivalence-placed

d-early: $(D_FLOW_WORK)/placed.def
	signoff run signoff/bragg_d.toml --early $(D_FLOW_WORK)/placed.def --out $(D_ROOT)/signoff_early

d-equivalence-placed: $(D_FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory equivalence-placed $(D_SYNTH_VARS) PLACED_NETLIST=$(D_FLOW_WORK)/placed.v

# Small layout picture for the README, from the final layout's picture
.PHONY: picture-d
picture-d: $(D_FLOW_FINAL)/bragg.png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_d_layout.png

-include flow/revision_d/handoff.mk

# Setup slack by unit and path class at the slow corner
# Read with sign-off's functional constraints on the placed database (ideal
# clocks) or on the database after the tree and hold repair.
D_CLASSES_STAGE ?= 4_cts
D_CLASSES_SDC   ?= $(D_FUNC_SDC)
D_CLASSES_OUT    = $(D_ROOT)/classes/$(D_CLASSES_STAGE)

.PHONY: d-classes
d-classes: | d-platform
	mkdir -p $(dir $(D_CLASSES_OUT))
	PATH_SLACK_DB=$(D_FLOW_RESULTS)/$(D_CLASSES_STAGE).odb PATH_SLACK_LIBS="$(D_SLOW_LIBS)" PATH_SLACK_SDC="$(D_CLASSES_SDC)" \
		PATH_SLACK_RC=$(D_PLATFORM)/setRC.tcl PATH_SLACK_OUT=$(D_CLASSES_OUT).csv PATH_SLACK_THREADS=$(D_THREADS) \
		$(PNR_EXE) -exit -no_init -threads $(D_THREADS) $(CURDIR)/flow/revision_d/path_slack.tcl > $(D_CLASSES_OUT).log 2>&1 \
		|| { tail -20 $(D_CLASSES_OUT).log; exit 1; }
	grep "^path slack:" $(D_CLASSES_OUT).log
	python3 scripts/path_classes.py $(D_CLASSES_OUT).csv --label $(D_CLASSES_STAGE) | tee $(D_CLASSES_OUT).txt


# Power breakdown by unit and group, from the last sign-off run
.PHONY: d-breakdown
d-breakdown:
	$(POWER_BREAKDOWN) build/signoff/bragg_d/power/instances.tsv --netlist $(D_FLOW_FINAL)/bragg.v \
		--total $$(python3 -c "import json; print(json.load(open('build/signoff/bragg_d/report.json'))['figures']['power_mw'])") \
		--csv $(D_ROOT)/power_breakdown.csv

# The synthesized netlist against the RTL
# Sign-off's equivalence check proves the final netlist equal to the
# synthesized one, so the two proofs together reach the final netlist.
.PHONY: d-equivalence
d-equivalence:
	$(MAKE) --no-print-directory equivalence $(D_SYNTH_VARS)

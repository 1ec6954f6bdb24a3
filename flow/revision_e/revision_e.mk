# Revision E: revision D in a smaller die

# Folders
# Revision E shares no build path with the released levels.
E_ROOT     ?= $(CURDIR)/build/bragg_e
E_DESIGN   := design_e.json
E_SYNTH     = $(E_ROOT)/synth
E_NETLIST   = $(E_SYNTH)/$(TOP)_synth.v
E_THREADS  ?= 8

# Updated kit, as for revision B
E_SLOW_LIBS = $(B_SLOW_LIBS)
E_BANNED    = $(B_BANNED)
E_REPORT    = python3 scripts/cell_report.py --top $(TOP) $(addprefix --lib ,$(E_SLOW_LIBS)) --check --no-banned
E_SYNTH_VARS = DESIGN=$(E_DESIGN) SYNTH_DIR=$(E_SYNTH) FLOW_SDC=constraints/revision_d/bragg.sdc SLOW_LIBS="$(E_SLOW_LIBS)" SYNTH_SCRIPT=tools/synth_b.tcl \
	THREADS=$(E_THREADS) SYNTH_DONT_USE="$$(grep '^sg13g2_' $(E_BANNED) | tr '\n' ' ')"

.PHONY: e-synth e-cells e-bands

# Synthesis with the banned cells barred, then the cells by band
e-synth: eco-kit
	$(MAKE) --no-print-directory $(E_NETLIST) $(E_SYNTH_VARS)
	$(MAKE) --no-print-directory e-cells E_CELLS_NETLIST=$(E_NETLIST) E_CELLS_NAME=synth
	$(MAKE) --no-print-directory e-bands

# Note the design file in use, so that a netlist of another one is not taken
$(E_SYNTH)/design.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(E_DESIGN)" | cmp -s - $@ || echo "$(E_DESIGN)" > $@

$(E_NETLIST): $(E_SYNTH)/design.txt

# Cell report that fails on any banned instance
E_CELLS_NETLIST ?= $(E_NETLIST)
E_CELLS_NAME    ?= synth

e-cells:
	$(E_REPORT) $(E_CELLS_NETLIST) --json $(E_SYNTH)/cells_$(E_CELLS_NAME).json > $(E_SYNTH)/cells_$(E_CELLS_NAME).txt; \
		status=$$?; cat $(E_SYNTH)/cells_$(E_CELLS_NAME).txt; exit $$status

# Platform of the updated kit, as revision B's
E_PLATFORM = $(E_ROOT)/platforms/ihp-sg13g2

.PHONY: e-platform
e-platform: eco-kit
	python3 scripts/kit_platform.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(E_PLATFORM) \
		--cells $(ECO_CELL_LIBS) --revision $(ECO_REVISION) --set-rc $(ECO_KIT)/set_rc.tcl --rules $(ECO_RULES)

# Layout flow
E_FLOW_WORK    = $(E_ROOT)/flow
E_FLOW_RESULTS = $(E_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_e
E_FLOW_LOGS    = $(E_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_e
E_FLOW_REPORTS = $(E_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_e
E_FLOW_FINAL   = $(E_FLOW_WORK)/final
E_FLOW_HOOKS   = placed_report.tcl fft_nets.tcl cts_root.tcl cts_repair.tcl port_gates.tcl clock_root.tcl
E_FLOW_SOURCES = $(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/revision_b/*.tcl $(CURDIR)/flow/revision_e/*.tcl) \
	$(addprefix $(CURDIR)/flow/revision_c/,$(E_FLOW_HOOKS)) $(CURDIR)/flow/revision_d/cts_repair.tcl \
	$(CURDIR)/flow/revision_e/config.mk $(CURDIR)/signoff/bragg_eco.pin_gates.csv $(CURDIR)/signoff/bragg_d.pin_gates.csv
E_FLOW_SDC     = $(E_ROOT)/flow.sdc

# Cells of the clock tree: inverters, and buffers no larger than sg13g2_buf_2
# These are revision F's tree cells. With revision E's stock list the tree's
# sg13g2_buf_8 and sg13g2_buf_16 took the clock network to 3.50 mW, and
# revision E missed its energy goal by 1,890 nJ in both layouts of the reset
# mends; a layout with these cells read 176,553 nJ (runs record "Reset
# mends"). The list is set here, not in the settings that revisions F and G
# include, and a stamp file starts the layout again when it changes.
E_CTS_BUF_LIST ?= sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2

# Units that global placement holds west of the south row
# Each solver then keeps its bearing scan beside it (macros.tcl). Revisions
# F and G, which include revision E's settings, do not take this one.
E_BAND_B_WEST_UNITS ?= g_solver[0].u_solver
E_FLOW_STAMP    = $(E_ROOT)/flow_settings.txt
E_FLOW_SETTINGS = CTS_BUF_LIST=$(E_CTS_BUF_LIST) BAND_B_WEST_UNITS=$(E_BAND_B_WEST_UNITS)

$(E_FLOW_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "$(E_FLOW_SETTINGS)" | cmp -s - $@ || echo "$(E_FLOW_SETTINGS)" > $@

E_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revision_e/config.mk WORK_HOME=$(E_FLOW_WORK) FLOW_VARIANT=revision_e \
	PLATFORM_HOME=$(E_ROOT)/platforms C_KIT_DIR=$(ECO_KIT) RCX_RULES=$(E_PLATFORM)/rcx_patterns.rules \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(E_THREADS) CTS_BUF_LIST="$(E_CTS_BUF_LIST)" \
	BAND_B_WEST_UNITS="$(E_BAND_B_WEST_UNITS)" \
	SYNTH_NETLIST_FILES=$(E_NETLIST) SDC_FILE=$(E_FLOW_SDC) FLOW_SDC=$(E_FLOW_SDC) \
	-o $(E_FLOW_RESULTS)/1_2_yosys.v -o $(E_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: e-global-place e-place e-cts e-grt e-route e-finish e-close e-final e-check e-check-routed e-global-route e-picture e-times

# Layout's constraints: the block's at revision D's period, then revision E's port constraints
E_FUNC_SDC      = $(CURDIR)/constraints/revision_d/func.sdc
E_LAYOUT_PORTS ?= constraints/revision_e/layout_ports_reference.sdc

$(E_FLOW_SDC): constraints/revision_d/bragg.sdc $(E_LAYOUT_PORTS) FORCE
	mkdir -p $(@D)
	cat $(filter-out FORCE,$^) > $@.part
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# Take in the netlist and constraints, and start every later stage again
$(E_FLOW_RESULTS)/1_2_yosys.v: $(E_NETLIST) $(E_FLOW_SDC) $(E_FLOW_SOURCES) $(E_FLOW_STAMP)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(E_FLOW_RESULTS) $(E_FLOW_LOGS) $(E_FLOW_REPORTS) $(E_FLOW_WORK)/objects
	mkdir -p $(E_FLOW_RESULTS)
	cp $(E_NETLIST) $(E_FLOW_RESULTS)/1_2_yosys.v
	cp $(E_FLOW_SDC) $(E_FLOW_RESULTS)/1_2_yosys.sdc

# Synthesized cell area of each band against the free rows of the floorplan
e-bands: $(E_FLOW_RESULTS)/1_2_yosys.v | e-platform
	$(E_FLOW_MAKE) floorplan
	FLOW_ODB=$(E_FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(E_FLOW_WORK)/floorplan.def FLOW_NETLIST_OUT=$(E_FLOW_WORK)/floorplan.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl > $(E_FLOW_WORK)/floorplan_def.log 2>&1 \
		|| { tail -20 $(E_FLOW_WORK)/floorplan_def.log; exit 1; }
	python3 scripts/band_area_e.py --config $(CURDIR)/flow/revision_e/config.mk $(FLOORPLAN_LEFS) \
		--def $(E_FLOW_WORK)/floorplan.def --cells $(E_SYNTH)/cells_synth.json

e-global-place: $(E_FLOW_RESULTS)/1_2_yosys.v | e-platform
	$(E_FLOW_MAKE) $(E_FLOW_RESULTS)/3_3_place_gp.odb

e-place: $(E_FLOW_WORK)/placed.def

$(E_FLOW_WORK)/placed.def: $(E_FLOW_RESULTS)/1_2_yosys.v | e-platform
	$(E_FLOW_MAKE) place
	grep -h "^FFT region\|^fft nets:" $(E_FLOW_LOGS)/2_2_floorplan_macro.log $(E_FLOW_LOGS)/3_5_place_dp.log
	FLOW_ODB=$(E_FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(E_FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

# Clock tree from an inverter root, with the port registers' clock brought to revision B's
e-cts: $(E_FLOW_WORK)/placed.def | e-platform
	$(E_FLOW_MAKE) cts
	grep -h "^clock root:\|^port clock:" $(E_FLOW_LOGS)/4_1_cts.log

e-grt: e-cts
	$(E_FLOW_MAKE) grt

e-route: e-grt
	$(E_FLOW_MAKE) route

e-finish: e-route
	$(E_FLOW_MAKE) finish

# Close the last misses on the routed database, as revision D does
# The closure aims at 0.05 ns on the extracted wires. Its incremental route
# also moves nets whose cells it did not change, so each round is extracted
# again and checked against the specification's +0.044 ns plus the router's
# spread against sign-off (0.006 ns), and a round under that floor starts
# the next one from its result.
E_CLOSE         = $(E_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_e_close
E_CLOSE_SETUP  ?= 0.05
E_CLOSE_HOLD   ?= 0.02
E_CLOSE_SETUP_FLOOR ?= 0.05
E_CLOSE_ROUNDS ?= 4
# No frozen check holds this layout, so a resized cell with no room where it
# stood may take the place that legalization gives it
E_CLOSE_MOVES  ?= 1
E_CLOSE_LEFS    = $(ECO_LEFS)
E_CLOSE_HOOK   ?= $(CURDIR)/tools/eco_repair_e.tcl
E_CLOSE_SDC     = $(CURDIR)/constraints/revision_e/close_reference.sdc

$(E_CLOSE)/6_final_nominal.spef: $(E_FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl | e-platform
	mkdir -p $(E_CLOSE)
	HANDOFF_LEFS="$(E_CLOSE_LEFS)" HANDOFF_DEF=$(E_FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(E_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(E_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(E_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(E_CLOSE)/6_final_slow.spef: E_UNIT = $(word 1,$(ECO_SPREAD))
$(E_CLOSE)/6_final_fast.spef: E_UNIT = $(word 2,$(ECO_SPREAD))
$(E_CLOSE)/6_final_%.spef: $(E_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(E_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(E_UNIT) PF' $@.part
	mv $@.part $@

# A stamp file starts the closure again when its settings change
E_CLOSE_STAMP    = $(E_ROOT)/close_settings.txt
E_CLOSE_SETTINGS = SETUP=$(E_CLOSE_SETUP) HOLD=$(E_CLOSE_HOLD) MOVES=$(E_CLOSE_MOVES) FLOOR=$(E_CLOSE_SETUP_FLOOR) ROUNDS=$(E_CLOSE_ROUNDS)

$(E_CLOSE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "$(E_CLOSE_SETTINGS)" | cmp -s - $@ || echo "$(E_CLOSE_SETTINGS)" > $@

$(E_CLOSE)/6_final.def: CLOSE_DIR = $(E_CLOSE)
$(E_CLOSE)/6_final.def: CLOSE_ODB = $(E_FLOW_RESULTS)/6_final.odb
$(E_CLOSE)/6_final.def: CLOSE_SPEF = $(E_CLOSE)/6_final
$(E_CLOSE)/6_final.def: CLOSE_THREADS = $(E_THREADS)
$(E_CLOSE)/6_final.def: CLOSE_LEFS = $(E_CLOSE_LEFS)
$(E_CLOSE)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(E_CLOSE)/6_final.def: CLOSE_ROUNDS = $(E_CLOSE_ROUNDS)
$(E_CLOSE)/6_final.def: CLOSE_SETUP_FLOOR = $(E_CLOSE_SETUP_FLOOR)
$(E_CLOSE)/6_final.def: CLOSE_STAGE = ECO_SDC=$(E_CLOSE_SDC) ECO_SETUP_MARGIN=$(E_CLOSE_SETUP) ECO_HOLD_MARGIN=$(E_CLOSE_HOLD) \
	ECO_REPAIR_HOOK=$(E_CLOSE_HOOK) ECO_RESIZED_MAY_MOVE=$(E_CLOSE_MOVES) $(ECO_SESSION)
$(E_CLOSE)/6_final.def: $(E_CLOSE)/6_final_slow.spef $(E_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(E_CLOSE_SDC) $(E_LAYOUT_PORTS) $(E_CLOSE_HOOK) $(E_CLOSE_STAMP) | eco-cells
	cp $(E_FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

e-close: $(E_CLOSE)/6_final.def

# Show the closure's routed check refusing a SPEF without one net, and
# asking for another round below a floor over the first round's setup
E_CLOSE_TEST = $(E_ROOT)/close_test
E_CLOSE_CHECK = $(ECO_SESSION) ECO_STAGE=check ECO_SDC=$(E_CLOSE_SDC) ECO_ODB=$(E_CLOSE)/round_1/6_final.odb \
	ECO_SPEF_FAST=$(E_CLOSE)/round_1/6_final_fast.spef ECO_OUT=$(E_CLOSE_TEST) \
	$(PNR_EXE) -exit -no_init -threads $(E_THREADS) $(CURDIR)/eco/eco.tcl

.PHONY: e-close-test
e-close-test: $(E_CLOSE)/6_final.def | eco-cells
	mkdir -p $(E_CLOSE_TEST)
	awk '!done && /^\*D_NET/ {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip {print}' \
		$(E_CLOSE)/round_1/6_final_slow.spef > $(E_CLOSE_TEST)/one_net_less.spef
	status=0; ECO_SPEF_SLOW=$(E_CLOSE_TEST)/one_net_less.spef ECO_CHECK_SETUP=$(E_CLOSE_SETUP_FLOOR) \
		$(E_CLOSE_CHECK) > $(E_CLOSE_TEST)/one_net_less.log 2>&1 || status=$$?; test $$status -eq 1
	grep "^eco: FAIL the extracted wires do not fit 6_final.odb" $(E_CLOSE_TEST)/one_net_less.log
	@echo "test: the routed check refused a SPEF without one of the database's nets"
	status=0; ECO_SPEF_SLOW=$(E_CLOSE)/round_1/6_final_slow.spef ECO_CHECK_SETUP=1.0 \
		$(E_CLOSE_CHECK) > $(E_CLOSE_TEST)/high_floor.log 2>&1 || status=$$?; test $$status -eq 2
	grep "^eco: MISS routed setup is under the floor of 1.000 ns" $(E_CLOSE_TEST)/high_floor.log
	@echo "test: the routed check asked for another round under a floor of 1 ns"

# Last stage before the GDS
# The GDS is merged from the 6_final database in E_FINAL_DIR, which the
# target E_FINAL_STAGE writes. A stage that works on the closed database
# goes in here by naming its own target and results folder, which must lie
# beside E_CLOSE.
E_FINAL_STAGE ?= e-close
E_FINAL_DIR   ?= $(E_CLOSE)
E_FINAL_ODB    = $(E_FINAL_DIR)/6_final.odb

# Merge the GDS of the last database and copy the views where sign-off reads them
e-final: e-finish
	$(MAKE) --no-print-directory $(E_FINAL_STAGE)
	mkdir -p $(E_FLOW_WORK)/logs/ihp-sg13g2/bragg/$(notdir $(E_FINAL_DIR)) $(E_FLOW_WORK)/reports/ihp-sg13g2/bragg/$(notdir $(E_FINAL_DIR))
	$(E_FLOW_MAKE) FLOW_VARIANT=$(notdir $(E_FINAL_DIR)) do-gds > $(E_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -30 $(E_FINAL_DIR)/gds.log; exit 1; }
	mkdir -p $(E_FLOW_FINAL)
	cp $(E_FINAL_DIR)/6_final.def $(E_FLOW_FINAL)/bragg.def
	cp $(E_FINAL_DIR)/6_final.gds $(E_FLOW_FINAL)/bragg.gds
	cp $(E_FINAL_DIR)/6_final.v $(E_FLOW_FINAL)/bragg.v
	$(MAKE) --no-print-directory e-cells E_CELLS_NETLIST=$(E_FLOW_FINAL)/bragg.v E_CELLS_NAME=routed
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(E_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(E_FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Floorplan, band, pin-span and scan targets, on the placed and on the routed layout
E_FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan_e.py --config $(CURDIR)/flow/revision_e/config.mk $(FLOORPLAN_LEFS) \
	--band-b 'g_solver[0].u_solver.' --band-b 'g_solver[1].u_solver.'
E_PLACED_BANDS = --band-b u_output.
E_POWER_FEEDS = python3 $(CURDIR)/scripts/power_feeds_e.py --config $(CURDIR)/flow/revision_e/config.mk \
	--grid $(CURDIR)/flow/grid.tcl $(FLOORPLAN_LEFS)
E_POWER_FEEDS_FILE = $(CURDIR)/signoff/bragg_e.feeds.toml

e-check: $(E_FLOW_WORK)/placed.def
	$(E_FLOORPLAN_CHECK) $(E_PLACED_BANDS) --def $< --netlist $(E_NETLIST)
	$(E_POWER_FEEDS) --check $(E_POWER_FEEDS_FILE) --def $<
	$(MAKE) --no-print-directory e-cells E_CELLS_NETLIST=$(E_FLOW_WORK)/placed.v E_CELLS_NAME=placed

# The routed check takes in the clock pin's gate area
e-check-routed: e-clock-root
	$(E_FLOORPLAN_CHECK) --routed --def $(E_FLOW_FINAL)/bragg.def --netlist $(E_NETLIST)
	$(E_POWER_FEEDS) --check $(E_POWER_FEEDS_FILE) --def $(E_FLOW_FINAL)/bragg.def

# Write revision E's supply feed points, which its sign-off configuration includes
.PHONY: e-power-feeds
e-power-feeds:
	$(E_POWER_FEEDS) --out $(E_POWER_FEEDS_FILE)

# Show the committed feed points current, and the checks refusing revision
# D's die, a copy of the placed layout with one west pin moved below band A,
# and revision D's feed points
E_CHECK_TEST       ?= $(E_ROOT)/check_test
E_CHECK_TEST_D_DEF ?= $(D_FLOW_WORK)/placed.def
E_CHECK_TEST_PIN    = s_axis_tdata[0]

.PHONY: e-check-test
e-check-test:
	@test -f $(E_CHECK_TEST_D_DEF) || { echo "test: no placed layout of revision D at $(E_CHECK_TEST_D_DEF)"; exit 1; }
	@test -f $(E_FLOW_WORK)/placed.def || { echo "test: no placed layout of revision E at $(E_FLOW_WORK)/placed.def"; exit 1; }
	mkdir -p $(E_CHECK_TEST)
	$(E_POWER_FEEDS) --check $(E_POWER_FEEDS_FILE)
	status=0; $(E_FLOORPLAN_CHECK) $(E_PLACED_BANDS) --def $(E_CHECK_TEST_D_DEF) --netlist $(E_NETLIST) \
		> $(E_CHECK_TEST)/outline_case.log || status=$$?; test $$status -eq 1
	grep "^FAIL" $(E_CHECK_TEST)/outline_case.log
	grep -q "^FAIL outline: die height 1481.760 um, 392.00 rows" $(E_CHECK_TEST)/outline_case.log
	! grep "^FAIL" $(E_CHECK_TEST)/outline_case.log | grep -qv "^FAIL outline:"
	@echo "test: floorplan check refused revision D's die and nothing else of its layout"
	awk -v pin='$(E_CHECK_TEST_PIN)' '$$1 == "-" && $$2 == pin && $$3 == "+" && $$4 == "NET" { found = 1 } \
		found && match($$0, /\+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)/) { \
			split(substr($$0, RSTART, RLENGTH), word, " "); \
			$$0 = substr($$0, 1, RSTART - 1) "+ " word[2] " ( " word[4] " 400000 )" substr($$0, RSTART + RLENGTH); \
			found = 0; moved = 1 } \
		{ print } END { exit !moved }' $(E_FLOW_WORK)/placed.def > $(E_CHECK_TEST)/pin_below_band_a.def
	status=0; $(E_FLOORPLAN_CHECK) $(E_PLACED_BANDS) --def $(E_CHECK_TEST)/pin_below_band_a.def --netlist $(E_NETLIST) \
		> $(E_CHECK_TEST)/pin_case.log || status=$$?; test $$status -eq 1
	grep "^FAIL" $(E_CHECK_TEST)/pin_case.log
	grep -q "^FAIL pins: s_axis_tdata\[0\] at (0.50, 400.00) on Metal3, planned on the west edge between" $(E_CHECK_TEST)/pin_case.log
	test $$(grep -c "^FAIL" $(E_CHECK_TEST)/pin_case.log) -eq 1
	@echo "test: floorplan check refused the west pin below band A"
	status=0; $(E_POWER_FEEDS) --check $(POWER_FEEDS_FILE) > $(E_CHECK_TEST)/feeds_case.log || status=$$?; test $$status -eq 1
	grep "^FAIL" $(E_CHECK_TEST)/feeds_case.log
	grep -q "^FAIL feeds: $(POWER_FEEDS_FILE) is stale" $(E_CHECK_TEST)/feeds_case.log
	@echo "test: feed check refused revision D's feed points"

# Nets across the middle macro row against the vertical tracks of the gap and channel
# E_CROSSINGS_D_DEF names a second layout, such as revision D's placed DEF,
# to be counted the same way for comparison.
E_CROSSINGS_DEF   ?= $(E_FLOW_WORK)/placed.def
E_CROSSINGS_D_DEF ?=
E_CROSSINGS_TEST  ?= $(E_ROOT)/crossings_test
E_CROSSINGS = python3 $(CURDIR)/scripts/middle_crossings.py $(FLOORPLAN_LEFS) \
	--adjust $(CURDIR)/flow/route_layers.tcl --adjust $(CURDIR)/flow/grt_setup.tcl

.PHONY: e-crossings e-crossings-test
e-crossings:
	$(E_CROSSINGS) --def $(E_CROSSINGS_DEF) --label "revision E"
	$(if $(E_CROSSINGS_D_DEF),$(E_CROSSINGS) --def $(E_CROSSINGS_D_DEF) --label "revision D")

# Show the count refusing a layout without the middle row's macros
e-crossings-test:
	@test -f $(E_CROSSINGS_DEF) || { echo "test: no layout at $(E_CROSSINGS_DEF)"; exit 1; }
	mkdir -p $(E_CROSSINGS_TEST)
	awk '$$1 == "-" && $$2 == "u_cos.u_macro" { dropped = 1; next } \
		/^COMPONENTS [0-9]+ ;/ { $$2 = $$2 - 1 } { print } END { exit !dropped }' \
		$(E_CROSSINGS_DEF) > $(E_CROSSINGS_TEST)/no_cosine_table.def
	status=0; $(E_CROSSINGS) --def $(E_CROSSINGS_TEST)/no_cosine_table.def > $(E_CROSSINGS_TEST)/no_cosine_table.log \
		|| status=$$?; test $$status -eq 2
	cat $(E_CROSSINGS_TEST)/no_cosine_table.log
	grep -q "^middle_crossings: ERROR the DEF holds 0 macros of u_cos" $(E_CROSSINGS_TEST)/no_cosine_table.log
	! grep -q "^  signal nets" $(E_CROSSINGS_TEST)/no_cosine_table.log
	@echo "test: crossing count refused the layout without the cosine table"

# Congestion map of the placed layout
e-global-route: $(E_FLOW_WORK)/placed.def
	FLOW_ODB=$(E_FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(E_FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(E_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(E_FLOW_WORK)/congestion.log

e-picture: $(E_FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(E_FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

e-times:
	$(E_FLOW_MAKE) elapsed

# Gate area on the clock pin of the closed database
.PHONY: e-clock-root
E_CLOCK_ROOT = CLOCK_PIN_GATE=1.9344 $(PNR_EXE) -exit -no_init $(CURDIR)/flow/revision_c/clock_root.tcl

e-clock-root:
	CLOCK_ROOT_ODB=$(E_FINAL_ODB) $(E_CLOCK_ROOT)

# Clock arrival at the port registers against revision D's
# Reported after the clock tree, on the placement's wire estimate, against
# revision D's after its tree, and routed, with the closure stage's
# extraction, against revision D's closed database. No limit applies.
E_PORT_CLOCK        = $(E_ROOT)/port_clock
E_PORT_CLOCK_D_ODB  ?= $(D_FLOW_RESULTS)/6_final.odb
E_PORT_CLOCK_D_SPEF ?= $(D_CLOSE)/6_final
E_PORT_CLOCK_D_CTS  ?= $(D_FLOW_RESULTS)/4_cts.odb
E_PORT_CLOCK_COMPARE = python3 $(CURDIR)/scripts/port_clock_report.py

define e_port_clock_run
	mkdir -p $(E_PORT_CLOCK)
	$(C_PORT_CLOCK_SESSION) $(2) PORT_CLOCK_OUT=$(E_PORT_CLOCK)/$(1).csv.part \
		$(PNR_EXE) -exit -no_init -threads $(E_THREADS) $(CURDIR)/flow/revision_c/port_clock.tcl > $(E_PORT_CLOCK)/$(1).log 2>&1 \
		|| { tail -20 $(E_PORT_CLOCK)/$(1).log; exit 1; }
	grep "^port clock:" $(E_PORT_CLOCK)/$(1).log
	mv $(E_PORT_CLOCK)/$(1).csv.part $(E_PORT_CLOCK)/$(1).csv
endef

.PHONY: e-port-clock e-port-clock-cts e-port-clock-routed

E_PORT_CLOCK_SOURCES = $(CURDIR)/flow/revision_c/port_clock.tcl $(CURDIR)/flow/revision_c/port_registers.tcl

$(E_PORT_CLOCK)/bragg_d.csv: $(E_PORT_CLOCK_D_ODB) $(E_PORT_CLOCK_SOURCES) | eco-cells
	$(call e_port_clock_run,bragg_d,PORT_CLOCK_ODB=$(E_PORT_CLOCK_D_ODB) PORT_CLOCK_SDC=$(D_FLOW_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(E_PORT_CLOCK_D_SPEF)))

$(E_PORT_CLOCK)/bragg_d_cts.csv: $(E_PORT_CLOCK_D_CTS) $(E_PORT_CLOCK_SOURCES) | eco-cells e-platform
	$(call e_port_clock_run,bragg_d_cts,PORT_CLOCK_ODB=$(E_PORT_CLOCK_D_CTS) PORT_CLOCK_SDC=$(D_FLOW_SDC) \
		PORT_CLOCK_RC=$(E_PLATFORM)/setRC.tcl)

e-port-clock-cts: $(E_PORT_CLOCK)/bragg_d_cts.csv | e-platform
	$(call e_port_clock_run,cts,PORT_CLOCK_ODB=$(E_FLOW_RESULTS)/4_cts.odb PORT_CLOCK_SDC=$(E_FLOW_SDC) \
		PORT_CLOCK_RC=$(E_PLATFORM)/setRC.tcl)
	$(E_PORT_CLOCK_COMPARE) --label "after the clock tree, revision D as reference against revision E" $< $(E_PORT_CLOCK)/cts.csv

e-port-clock-routed: $(E_PORT_CLOCK)/bragg_d.csv $(E_CLOSE)/6_final_slow.spef $(E_CLOSE)/6_final_fast.spef
	$(call e_port_clock_run,routed,PORT_CLOCK_ODB=$(E_FLOW_RESULTS)/6_final.odb PORT_CLOCK_SDC=$(E_FLOW_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(E_CLOSE)/6_final))
	$(E_PORT_CLOCK_COMPARE) --label "routed, revision D as reference against revision E" $< $(E_PORT_CLOCK)/routed.csv

e-port-clock: e-port-clock-cts e-port-clock-routed

# Scan shift through every chain and unknown outputs after reset
E_DFT = $(E_ROOT)/dft

.PHONY: e-scan-shift e-xcheck e-xcheck-stitched

e-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(E_FLOW_FINAL)/bragg.v DFT_DIR=$(E_DFT) SLOW_LIBS="$(E_SLOW_LIBS)"

e-xcheck:
	$(MAKE) --no-print-directory xcheck $(E_SYNTH_VARS) DFT_DIR=$(E_DFT)

e-xcheck-stitched:
	$(MAKE) --no-print-directory xcheck-stitched SCAN_NETLIST=$(E_FLOW_FINAL)/bragg.v DFT_DIR=$(E_DFT)

# Constraints against the limits on the placed layout, and the placed netlist against the RTL
.PHONY: e-early e-equivalence-placed

e-early: $(E_FLOW_WORK)/placed.def
	signoff run signoff/bragg_e.toml --early $(E_FLOW_WORK)/placed.def --out $(E_ROOT)/signoff_early

e-equivalence-placed: $(E_FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory equivalence-placed $(E_SYNTH_VARS) PLACED_NETLIST=$(E_FLOW_WORK)/placed.v

# Small layout picture for the README, from the final layout's picture
.PHONY: picture-e
picture-e: $(E_FLOW_FINAL)/bragg.png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_e_layout.png

-include flow/revision_e/handoff.mk

# Setup slack by unit and path class at the slow corner
# Read with sign-off's functional constraints on the placed database (ideal
# clocks) or on the database after the tree and hold repair.
E_CLASSES_STAGE ?= 4_cts
E_CLASSES_SDC   ?= $(E_FUNC_SDC)
E_CLASSES_OUT    = $(E_ROOT)/classes/$(E_CLASSES_STAGE)

.PHONY: e-classes
e-classes: | e-platform
	mkdir -p $(dir $(E_CLASSES_OUT))
	PATH_SLACK_DB=$(E_FLOW_RESULTS)/$(E_CLASSES_STAGE).odb PATH_SLACK_LIBS="$(E_SLOW_LIBS)" PATH_SLACK_SDC="$(E_CLASSES_SDC)" \
		PATH_SLACK_RC=$(E_PLATFORM)/setRC.tcl PATH_SLACK_OUT=$(E_CLASSES_OUT).csv PATH_SLACK_THREADS=$(E_THREADS) \
		$(PNR_EXE) -exit -no_init -threads $(E_THREADS) $(CURDIR)/flow/revision_d/path_slack.tcl > $(E_CLASSES_OUT).log 2>&1 \
		|| { tail -20 $(E_CLASSES_OUT).log; exit 1; }
	grep "^path slack:" $(E_CLASSES_OUT).log
	python3 scripts/path_classes.py $(E_CLASSES_OUT).csv --label $(E_CLASSES_STAGE) | tee $(E_CLASSES_OUT).txt


# Power breakdown by unit and group, from the last sign-off run
.PHONY: e-breakdown
e-breakdown:
	$(POWER_BREAKDOWN) build/signoff/bragg_e/power/instances.tsv --netlist $(E_FLOW_FINAL)/bragg.v \
		--total $$(python3 -c "import json; print(json.load(open('build/signoff/bragg_e/report.json'))['figures']['power_mw'])") \
		--csv $(E_ROOT)/power_breakdown.csv

# The synthesized netlist against the RTL
# Sign-off's equivalence check proves the final netlist equal to the
# synthesized one, so the two proofs together reach the final netlist.
.PHONY: e-equivalence
e-equivalence:
	$(MAKE) --no-print-directory equivalence $(E_SYNTH_VARS)

# Picture of global routing's overflow after the tree, over the routed layout's macros
.PHONY: e-congestion-map
e-congestion-map:
	python3 scripts/congestion_map.py --report $(E_FLOW_REPORTS)/congestion.rpt --def $(E_FLOW_FINAL)/bragg.def \
		--lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef --out $(E_ROOT)/congestion.ppm
	convert $(E_ROOT)/congestion.ppm -resize 640x -colors 32 PNG8:doc/images/bragg_e_congestion.png

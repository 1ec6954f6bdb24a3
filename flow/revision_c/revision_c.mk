# Revision C: revision B's function with finer clock gates, laid out anew

# Folders
# Revision C shares no build path with bragg, bragg_eco or bragg_b.
C_ROOT     ?= $(CURDIR)/build/bragg_c
C_DESIGN   := design_c.json
C_SYNTH     = $(C_ROOT)/synth
C_NETLIST   = $(C_SYNTH)/$(TOP)_synth.v
C_THREADS  ?= 8

# Updated kit, as for revision B
C_SLOW_LIBS = $(B_SLOW_LIBS)
C_BANNED    = $(B_BANNED)
C_REPORT    = python3 scripts/cell_report.py --top $(TOP) $(addprefix --lib ,$(C_SLOW_LIBS)) --check --no-banned
C_SYNTH_VARS = DESIGN=$(C_DESIGN) SYNTH_DIR=$(C_SYNTH) SLOW_LIBS="$(C_SLOW_LIBS)" SYNTH_SCRIPT=tools/synth_b.tcl \
	THREADS=$(C_THREADS) SYNTH_DONT_USE="$$(grep '^sg13g2_' $(C_BANNED) | tr '\n' ' ')"

.PHONY: c-synth c-cells c-bands

# Synthesis with the banned cells barred, then the cells by band
c-synth: eco-kit
	$(MAKE) --no-print-directory $(C_NETLIST) $(C_SYNTH_VARS)
	$(MAKE) --no-print-directory c-cells C_CELLS_NETLIST=$(C_NETLIST) C_CELLS_NAME=synth
	$(MAKE) --no-print-directory c-bands

# Note the design file in use, so that a netlist of another one is not taken
$(C_SYNTH)/design.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(C_DESIGN)" | cmp -s - $@ || echo "$(C_DESIGN)" > $@

$(C_NETLIST): $(C_SYNTH)/design.txt

# Cell report that fails on any banned instance
C_CELLS_NETLIST ?= $(C_NETLIST)
C_CELLS_NAME    ?= synth

c-cells:
	$(C_REPORT) $(C_CELLS_NETLIST) --json $(C_SYNTH)/cells_$(C_CELLS_NAME).json > $(C_SYNTH)/cells_$(C_CELLS_NAME).txt; \
		status=$$?; cat $(C_SYNTH)/cells_$(C_CELLS_NAME).txt; exit $$status

# Platform of the updated kit, as revision B's
C_PLATFORM = $(C_ROOT)/platforms/ihp-sg13g2

.PHONY: c-platform
c-platform: eco-kit
	python3 scripts/kit_platform.py --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --out $(C_PLATFORM) \
		--cells $(ECO_CELL_LIBS) --revision $(ECO_REVISION) --set-rc $(ECO_KIT)/set_rc.tcl --rules $(ECO_RULES)

# Layout flow
C_FLOW_WORK    = $(C_ROOT)/flow
C_FLOW_RESULTS = $(C_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_c
C_FLOW_LOGS    = $(C_FLOW_WORK)/logs/ihp-sg13g2/bragg/revision_c
C_FLOW_REPORTS = $(C_FLOW_WORK)/reports/ihp-sg13g2/bragg/revision_c
C_FLOW_FINAL   = $(C_FLOW_WORK)/final
C_FLOW_HOOKS   = macros.tcl placed_report.tcl fft_nets.tcl cts_root.tcl cts_repair.tcl cts_latency.tcl \
	port_registers.tcl port_gates.tcl clock_root.tcl
C_FLOW_SOURCES = $(wildcard $(CURDIR)/flow/*.tcl $(CURDIR)/flow/revision_b/*.tcl) \
	$(addprefix $(CURDIR)/flow/revision_c/,$(C_FLOW_HOOKS)) $(CURDIR)/flow/config.mk \
	$(CURDIR)/flow/revision_c/config.mk $(CURDIR)/signoff/bragg_eco.pin_gates.csv $(CURDIR)/signoff/bragg_c.pin_gates.csv
C_FLOW_SDC     = $(C_ROOT)/flow.sdc

C_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/revision_c/config.mk WORK_HOME=$(C_FLOW_WORK) FLOW_VARIANT=revision_c \
	PLATFORM_HOME=$(C_ROOT)/platforms C_KIT_DIR=$(ECO_KIT) RCX_RULES=$(C_PLATFORM)/rcx_patterns.rules \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(C_THREADS) \
	SYNTH_NETLIST_FILES=$(C_NETLIST) SDC_FILE=$(C_FLOW_SDC) FLOW_SDC=$(C_FLOW_SDC) \
	-o $(C_FLOW_RESULTS)/1_2_yosys.v -o $(C_FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: c-global-place c-place c-cts c-grt c-route c-finish c-close c-final c-check c-check-routed c-global-route c-picture c-times

# Layout's constraints: the block's, then revision B's port hold target
$(C_FLOW_SDC): $(FLOW_SDC) constraints/revision_b_ports.sdc
	mkdir -p $(@D)
	cat $^ > $@

# Take in the netlist and constraints, and start every later stage again
$(C_FLOW_RESULTS)/1_2_yosys.v: $(C_NETLIST) $(C_FLOW_SDC) $(C_FLOW_SOURCES)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(C_FLOW_RESULTS) $(C_FLOW_LOGS) $(C_FLOW_REPORTS) $(C_FLOW_WORK)/objects
	mkdir -p $(C_FLOW_RESULTS)
	cp $(C_NETLIST) $(C_FLOW_RESULTS)/1_2_yosys.v
	cp $(C_FLOW_SDC) $(C_FLOW_RESULTS)/1_2_yosys.sdc

# Synthesized cell area of each band against the free rows of the floorplan
c-bands: $(C_FLOW_RESULTS)/1_2_yosys.v | c-platform
	$(C_FLOW_MAKE) floorplan
	FLOW_ODB=$(C_FLOW_RESULTS)/2_floorplan.odb FLOW_DEF=$(C_FLOW_WORK)/floorplan.def FLOW_NETLIST_OUT=$(C_FLOW_WORK)/floorplan.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl > $(C_FLOW_WORK)/floorplan_def.log 2>&1 \
		|| { tail -20 $(C_FLOW_WORK)/floorplan_def.log; exit 1; }
	python3 scripts/band_area.py --config $(CURDIR)/flow/revision_c/config.mk $(FLOORPLAN_LEFS) \
		--def $(C_FLOW_WORK)/floorplan.def --cells $(C_SYNTH)/cells_synth.json

c-global-place: $(C_FLOW_RESULTS)/1_2_yosys.v | c-platform
	$(C_FLOW_MAKE) $(C_FLOW_RESULTS)/3_3_place_gp.odb

c-place: $(C_FLOW_WORK)/placed.def

$(C_FLOW_WORK)/placed.def: $(C_FLOW_RESULTS)/1_2_yosys.v | c-platform
	$(C_FLOW_MAKE) place
	grep -h "^FFT region\|^fft nets:" $(C_FLOW_LOGS)/2_2_floorplan_macro.log $(C_FLOW_LOGS)/3_5_place_dp.log
	FLOW_ODB=$(C_FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(C_FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

# Clock tree from an inverter root, with the port registers' clock brought to revision B's
c-cts: $(C_FLOW_WORK)/placed.def | c-platform
	$(C_FLOW_MAKE) cts
	grep -h "^clock root:\|^port clock:" $(C_FLOW_LOGS)/4_1_cts.log

c-grt: c-cts
	$(C_FLOW_MAKE) grt

c-route: c-grt
	$(C_FLOW_MAKE) route

c-finish: c-route
	$(C_FLOW_MAKE) finish

# Close the last misses on the routed database, as revision B does
# Closure aims at sign-off's margin plus the spread of the router's extracted
# timing against sign-off's (runs record "Revision C correlation"). Aimed at
# 0.1 ns, it added 171 buffers for the ready output, whose port cells it may
# not touch, and moved two placed cells to fit them.
C_CLOSE         = $(C_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_c_close
C_CLOSE_SETUP  ?= 0.05
C_CLOSE_HOLD   ?= 0.02
C_CLOSE_SETUP_FLOOR ?= 0.05
C_CLOSE_ROUNDS ?= 4
C_CLOSE_LEFS    = $(ECO_LEFS)

$(C_CLOSE)/6_final_nominal.spef: $(C_FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl | c-platform
	mkdir -p $(C_CLOSE)
	HANDOFF_LEFS="$(C_CLOSE_LEFS)" HANDOFF_DEF=$(C_FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(C_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(C_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(C_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(C_CLOSE)/6_final_slow.spef: C_UNIT = $(word 1,$(ECO_SPREAD))
$(C_CLOSE)/6_final_fast.spef: C_UNIT = $(word 2,$(ECO_SPREAD))
$(C_CLOSE)/6_final_%.spef: $(C_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(C_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(C_UNIT) PF' $@.part
	mv $@.part $@

$(C_CLOSE)/6_final.def: CLOSE_DIR = $(C_CLOSE)
$(C_CLOSE)/6_final.def: CLOSE_ODB = $(C_FLOW_RESULTS)/6_final.odb
$(C_CLOSE)/6_final.def: CLOSE_SPEF = $(C_CLOSE)/6_final
$(C_CLOSE)/6_final.def: CLOSE_THREADS = $(C_THREADS)
$(C_CLOSE)/6_final.def: CLOSE_LEFS = $(C_CLOSE_LEFS)
$(C_CLOSE)/6_final.def: CLOSE_RULES = $(ECO_RULES)
$(C_CLOSE)/6_final.def: CLOSE_ROUNDS = $(C_CLOSE_ROUNDS)
$(C_CLOSE)/6_final.def: CLOSE_SETUP_FLOOR = $(C_CLOSE_SETUP_FLOOR)
$(C_CLOSE)/6_final.def: CLOSE_STAGE = ECO_SDC=$(ECO_REPAIR_SDC) ECO_SETUP_MARGIN=$(C_CLOSE_SETUP) ECO_HOLD_MARGIN=$(C_CLOSE_HOLD) \
	ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(ECO_SESSION)
$(C_CLOSE)/6_final.def: $(C_CLOSE)/6_final_slow.spef $(C_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(ECO_REPAIR_SDC) $(ECO_REPAIR_HOOK) | eco-cells
	cp $(C_FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	$(close_rounds)

c-close: $(C_CLOSE)/6_final.def

# Last stage before the GDS
# The GDS is merged from the 6_final database in C_FINAL_DIR, which the
# target C_FINAL_STAGE writes. A stage that works on the closed database
# goes in here by naming its own target and results folder, which must lie
# beside C_CLOSE.
# The recovery stage's extracted result missed setup in each of its three
# rounds on the layout of the reset mends (-0.327 ns at slow in the first),
# so the closed database is the last one; the stage stays for trials.
C_FINAL_STAGE ?= c-close
C_FINAL_DIR   ?= $(C_CLOSE)
C_FINAL_ODB    = $(C_FINAL_DIR)/6_final.odb

# Merge the GDS of the last database and copy the views where sign-off reads them
c-final: c-finish
	$(MAKE) --no-print-directory $(C_FINAL_STAGE)
	mkdir -p $(C_FLOW_WORK)/logs/ihp-sg13g2/bragg/$(notdir $(C_FINAL_DIR)) $(C_FLOW_WORK)/reports/ihp-sg13g2/bragg/$(notdir $(C_FINAL_DIR))
	$(C_FLOW_MAKE) FLOW_VARIANT=$(notdir $(C_FINAL_DIR)) do-gds > $(C_FINAL_DIR)/gds.log 2>&1 \
		|| { tail -30 $(C_FINAL_DIR)/gds.log; exit 1; }
	mkdir -p $(C_FLOW_FINAL)
	cp $(C_FINAL_DIR)/6_final.def $(C_FLOW_FINAL)/bragg.def
	cp $(C_FINAL_DIR)/6_final.gds $(C_FLOW_FINAL)/bragg.gds
	cp $(C_FINAL_DIR)/6_final.v $(C_FLOW_FINAL)/bragg.v
	$(MAKE) --no-print-directory c-cells C_CELLS_NETLIST=$(C_FLOW_FINAL)/bragg.v C_CELLS_NAME=routed
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(C_FLOW_FINAL)/bragg.def FLOW_IMAGE=$(C_FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Floorplan and scan targets, on the placed and on the routed layout, as for revision B
C_FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan.py --config $(CURDIR)/flow/revision_c/config.mk $(FLOORPLAN_LEFS) \
	--band-b 'g_solver[0].u_solver.' --band-b 'g_solver[1].u_solver.'
C_PLACED_BANDS = --band-b u_output.

c-check: $(C_FLOW_WORK)/placed.def
	$(C_FLOORPLAN_CHECK) $(C_PLACED_BANDS) --def $< --netlist $(C_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $<
	$(MAKE) --no-print-directory c-cells C_CELLS_NETLIST=$(C_FLOW_WORK)/placed.v C_CELLS_NAME=placed

# The routed check takes in the clock pin's gate area
c-check-routed: c-clock-root
	$(C_FLOORPLAN_CHECK) --routed --def $(C_FLOW_FINAL)/bragg.def --netlist $(C_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $(C_FLOW_FINAL)/bragg.def

# The port registers' clock after the clock tree and on the first routed database
.PHONY: c-port-clock
c-port-clock:
	status=0; $(MAKE) --no-print-directory c-port-clock-cts || status=1; \
		$(MAKE) --no-print-directory c-port-clock-routed || status=1; exit $$status

# Gate area behind every pin of revision B's abstract, which revision C keeps
# Run it only when revision B's views change.
.PHONY: c-pin-gates
c-pin-gates:
	python3 scripts/pin_gates.py $(HANDOFF_B_OUT)/bragg.lef --out signoff/bragg_c.pin_gates.csv
	sed -i '1s/.*/# Generated by scripts\/pin_gates.py from the abstract bragg.lef of revision B (release 2.0)/' \
		signoff/bragg_c.pin_gates.csv

# Congestion map of the placed layout
c-global-route: $(C_FLOW_WORK)/placed.def
	FLOW_ODB=$(C_FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(C_FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(C_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(C_FLOW_WORK)/congestion.log

c-picture: $(C_FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(C_FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

c-times:
	$(C_FLOW_MAKE) elapsed

# FFT memory nets of revision B's placed database, for comparison with revision C's placed report
C_FFT_NETS_B ?= $(B_FLOW_RESULTS)/3_place.odb

.PHONY: c-fft-nets-b
c-fft-nets-b: | c-platform
	mkdir -p $(C_FLOW_WORK)
	FFT_NETS_ODB=$(C_FFT_NETS_B) FFT_NETS_SDC=$(B_FLOW_RESULTS)/3_place.sdc FFT_NETS_RC=$(C_PLATFORM)/setRC.tcl \
		FFT_NETS_LIBS="$(C_SLOW_LIBS)" FFT_NETS_REPORT=$(C_FLOW_WORK)/fft_nets_b.csv \
		$(PNR_EXE) -exit -no_init -threads $(C_THREADS) $(CURDIR)/flow/revision_c/fft_nets.tcl \
		> $(C_FLOW_WORK)/fft_nets_b.log 2>&1 || { tail -20 $(C_FLOW_WORK)/fft_nets_b.log; exit 1; }
	grep "^fft nets:" $(C_FLOW_WORK)/fft_nets_b.log

# Gate area on the clock pin of the closed database
.PHONY: c-clock-root c-clock-root-test
C_CLOCK_ROOT = CLOCK_PIN_GATE=1.9344 $(PNR_EXE) -exit -no_init $(CURDIR)/flow/revision_c/clock_root.tcl

c-clock-root:
	CLOCK_ROOT_ODB=$(C_FINAL_ODB) $(C_CLOCK_ROOT)

# Show the check refusing revision B's closed database, whose root is a buffer
c-clock-root-test:
	mkdir -p $(C_ROOT)/cases
	status=0; CLOCK_ROOT_ODB=$(B_CLOSE)/6_final.odb $(C_CLOCK_ROOT) > $(C_ROOT)/cases/clock_root_b.log 2>&1 || status=$$?; \
		cat $(C_ROOT)/cases/clock_root_b.log | grep "clock root\|FLW"; test $$status -ne 0
	grep -q "FLW-0912" $(C_ROOT)/cases/clock_root_b.log
	@echo "test: the clock root check refused revision B's database, whose clk pin drives a buffer"

# Clock arrival at the port registers against revision B's
# Revision C's arrivals are read on the routed database with the closure
# stage's extraction and compared with revision B's routed database read
# the same way. After the clock tree they are read on the placement's wire
# estimate, which reads revision B's own routed arrivals up to 0.12 ns
# early at the slow corner, so they are compared with revision B's after
# its clock tree, read the same way. Every arrival must stay within 0.05 ns.
C_PORT_CLOCK       = $(C_ROOT)/port_clock
C_PORT_CLOCK_LIMIT = 0.05
C_PORT_CLOCK_B_ODB  ?= $(B_FLOW_RESULTS)/6_final.odb
C_PORT_CLOCK_B_SPEF ?= $(B_CLOSE)/6_final
C_PORT_CLOCK_B_CTS  ?= $(B_FLOW_RESULTS)/4_cts.odb
C_PORT_CLOCK_B_SDC  ?= $(B_FLOW_SDC)
C_SRAM_LIBS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
C_PORT_CLOCK_SESSION = PORT_CLOCK_LIBS_slow="$(ECO_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(call C_SRAM_LIBS,slow_1p08V_125C)" \
	PORT_CLOCK_LIBS_typ="$(ECO_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(call C_SRAM_LIBS,typ_1p20V_25C)" \
	PORT_CLOCK_LIBS_fast="$(ECO_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(call C_SRAM_LIBS,fast_1p32V_m55C)"
C_PORT_CLOCK_SPEFS = PORT_CLOCK_SPEF_slow=$(1)_slow.spef PORT_CLOCK_SPEF_typ=$(1)_nominal.spef PORT_CLOCK_SPEF_fast=$(1)_fast.spef
C_PORT_CLOCK_COMPARE = python3 $(CURDIR)/scripts/port_clock_compare.py --limit $(C_PORT_CLOCK_LIMIT)

define port_clock_run
	mkdir -p $(C_PORT_CLOCK)
	$(C_PORT_CLOCK_SESSION) $(2) PORT_CLOCK_OUT=$(C_PORT_CLOCK)/$(1).csv.part \
		$(PNR_EXE) -exit -no_init -threads $(C_THREADS) $(CURDIR)/flow/revision_c/port_clock.tcl > $(C_PORT_CLOCK)/$(1).log 2>&1 \
		|| { tail -20 $(C_PORT_CLOCK)/$(1).log; exit 1; }
	grep "^port clock:" $(C_PORT_CLOCK)/$(1).log
	mv $(C_PORT_CLOCK)/$(1).csv.part $(C_PORT_CLOCK)/$(1).csv
endef

.PHONY: c-port-clock-cts c-port-clock-routed c-port-clock-test

C_PORT_CLOCK_SOURCES = $(CURDIR)/flow/revision_c/port_clock.tcl $(CURDIR)/flow/revision_c/port_registers.tcl

$(C_PORT_CLOCK)/bragg_b.csv: $(C_PORT_CLOCK_B_ODB) $(C_PORT_CLOCK_SOURCES) | eco-cells
	$(call port_clock_run,bragg_b,PORT_CLOCK_ODB=$(C_PORT_CLOCK_B_ODB) PORT_CLOCK_SDC=$(C_PORT_CLOCK_B_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(C_PORT_CLOCK_B_SPEF)))

$(C_PORT_CLOCK)/bragg_b_cts.csv: $(C_PORT_CLOCK_B_CTS) $(C_PORT_CLOCK_SOURCES) | eco-cells c-platform
	$(call port_clock_run,bragg_b_cts,PORT_CLOCK_ODB=$(C_PORT_CLOCK_B_CTS) PORT_CLOCK_SDC=$(C_PORT_CLOCK_B_SDC) \
		PORT_CLOCK_RC=$(C_PLATFORM)/setRC.tcl)

c-port-clock-cts: $(C_PORT_CLOCK)/bragg_b_cts.csv | c-platform
	$(call port_clock_run,cts,PORT_CLOCK_ODB=$(C_FLOW_RESULTS)/4_cts.odb PORT_CLOCK_SDC=$(C_FLOW_SDC) \
		PORT_CLOCK_RC=$(C_PLATFORM)/setRC.tcl)
	$(C_PORT_CLOCK_COMPARE) --label "after the clock tree" $< $(C_PORT_CLOCK)/cts.csv

c-port-clock-routed: $(C_PORT_CLOCK)/bragg_b.csv $(C_CLOSE)/6_final_slow.spef $(C_CLOSE)/6_final_fast.spef
	$(call port_clock_run,routed,PORT_CLOCK_ODB=$(C_FLOW_RESULTS)/6_final.odb PORT_CLOCK_SDC=$(C_FLOW_SDC) \
		$(call C_PORT_CLOCK_SPEFS,$(C_CLOSE)/6_final))
	$(C_PORT_CLOCK_COMPARE) --label "routed" $< $(C_PORT_CLOCK)/routed.csv

# Show the comparison refusing one register 0.06 ns late, and a reference
# with a port register that the database lacks
c-port-clock-test: $(C_PORT_CLOCK)/bragg_b.csv
	mkdir -p $(C_ROOT)/cases
	awk -F, 'BEGIN {OFS = ","} $$1 == "typ" && !done {$$4 = sprintf("%.4f", $$4 + 0.06); done = 1} {print}' $< \
		> $(C_ROOT)/cases/port_clock_late.csv
	status=0; $(C_PORT_CLOCK_COMPARE) $< $(C_ROOT)/cases/port_clock_late.csv > $(C_ROOT)/cases/port_clock_late.log || status=$$?; \
		cat $(C_ROOT)/cases/port_clock_late.log; test $$status -eq 1
	grep -q "typ: .* late arrival moved +0.060 ns" $(C_ROOT)/cases/port_clock_late.log
	@echo "test: the port clock comparison refused a register 0.06 ns late at the typical corner"
	{ cat $<; echo "fast,u_output.extra_q,1.0,1.1"; } > $(C_ROOT)/cases/port_clock_extra.csv
	status=0; $(C_PORT_CLOCK_COMPARE) $(C_ROOT)/cases/port_clock_extra.csv $< > $(C_ROOT)/cases/port_clock_missing.log || status=$$?; \
		cat $(C_ROOT)/cases/port_clock_missing.log; test $$status -eq 1
	grep -q "FAIL fast: 1 port registers of the reference are missing" $(C_ROOT)/cases/port_clock_missing.log
	@echo "test: the port clock comparison refused a database without one of the reference's port registers"

# Scan shift through every chain and unknown outputs after reset
C_DFT = $(C_ROOT)/dft

.PHONY: c-scan-shift c-xcheck c-xcheck-stitched

c-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(C_FLOW_FINAL)/bragg.v DFT_DIR=$(C_DFT) SLOW_LIBS="$(C_SLOW_LIBS)"

c-xcheck:
	$(MAKE) --no-print-directory xcheck $(C_SYNTH_VARS) DFT_DIR=$(C_DFT)

c-xcheck-stitched:
	$(MAKE) --no-print-directory xcheck-stitched SCAN_NETLIST=$(C_FLOW_FINAL)/bragg.v DFT_DIR=$(C_DFT)

# Constraints against the limits on the placed layout, and the placed netlist against the RTL
.PHONY: c-early c-equivalence-placed

c-early: $(C_FLOW_WORK)/placed.def
	signoff run signoff/bragg_c.toml --early $(C_FLOW_WORK)/placed.def --out $(C_ROOT)/signoff_early

c-equivalence-placed: $(C_FLOW_WORK)/placed.def
	$(MAKE) --no-print-directory equivalence-placed $(C_SYNTH_VARS) PLACED_NETLIST=$(C_FLOW_WORK)/placed.v

# Small layout picture for the README, from the final layout's picture
.PHONY: picture-c
picture-c: $(C_FLOW_FINAL)/bragg.png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_c_layout.png

-include flow/revision_c/handoff.mk
-include flow/revision_c/recovery.mk

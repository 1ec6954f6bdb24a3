# Layout flow through placement

# Inputs and folders
# PNR_EXE comes from the tools' make include. The constraints are the
# layout's own, with the scan controls left free.
FLOW_WORK    ?= $(CURDIR)/build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/bragg_synth.v)
FLOW_SDC     ?= constraints/bragg.sdc
FLOW_THREADS ?= 6
FLOW_VIEWER  ?= openroad
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/bragg/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/bragg/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/bragg/base
FLOW_SOURCES  = $(wildcard $(CURDIR)/flow/*.tcl) $(CURDIR)/flow/config.mk

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-place flow-global-place flow-cts flow-grt flow-route flow-final flow-check flow-check-routed power-feeds power-feeds-test flow-test flow-test-stops flow-global-route flow-route-check flow-picture flow-times flow-clean

# Take in the netlist and constraints
# The flow's make rules skip synthesis only when its netlist is marked old,
# and then they miss a changed netlist, so every later result is removed here.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SOURCES)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# Run to global placement
flow-global-place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

# Run through detailed placement and write the placed DEF and netlist
flow-place: $(FLOW_WORK)/placed.def

$(FLOW_WORK)/placed.def: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$@ FLOW_NETLIST_OUT=$(FLOW_WORK)/placed.v \
		$(PNR_EXE) -exit -no_init $(CURDIR)/flow/write_def.tcl

# Build the clock tree and repair timing
flow-cts: $(FLOW_WORK)/placed.def
	$(FLOW_MAKE) cts

# Route globally and repair on the routes' parasitics
flow-grt: flow-cts
	$(FLOW_MAKE) grt

# Route in detail and fill the rows
flow-route: flow-grt
	$(FLOW_MAKE) route

# Write the final DEF and the merged GDS where sign-off reads them
FLOW_FINAL = $(FLOW_WORK)/final

# Close the last misses on the routed database
# With revision B's solver the flow's repair left -0.116 ns after the tree
# and -0.084 ns at global route, and sign-off read -0.103 ns on the routed
# layout. As revisions B to G do, the closure sizes and buffers on the
# extracted wires, timed with the kit's cell Liberty that sign-off of this
# level reads. No frozen check holds this layout; the kit update's ECO
# starts from the closed database.
FLOW_CLOSE        = $(FLOW_WORK)/results/ihp-sg13g2/bragg/base_close
FLOW_CLOSE_SETUP ?= 0.05
FLOW_CLOSE_HOLD  ?= 0.02
FLOW_CLOSE_MOVES ?= 1
FLOW_CLOSE_HOOK  ?= $(CURDIR)/tools/eco_repair_top.tcl
FLOW_CLOSE_SPREAD = 1.12 0.88
FLOW_CLOSE_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLOW_CLOSE_CELLS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLOW_CLOSE_SRAMS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_CLOSE_MACROS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_CLOSE_LEFS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(FLOW_CLOSE_MACROS),$(FLOW_CLOSE_SRAMS)/lef/$(macro).lef)
FLOW_CLOSE_SESSION = ECO_KIT_CELLS=$(CURDIR)/eco/stock_cells.tcl ECO_REVISION=0.1.3 \
	ECO_SLOW_LIBS="$(FLOW_CLOSE_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(FLOW_CLOSE_MACROS),$(FLOW_CLOSE_SRAMS)/lib/$(macro)_slow_1p08V_125C.lib)" \
	ECO_FAST_LIBS="$(FLOW_CLOSE_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_CLOSE_MACROS),$(FLOW_CLOSE_SRAMS)/lib/$(macro)_fast_1p32V_m55C.lib)" \
	ECO_FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" ECO_THREADS=$(FLOW_THREADS)

$(FLOW_CLOSE)/6_final_nominal.spef: $(FLOW_RESULTS)/6_final.odb $(CURDIR)/flow/handoff_spef.tcl
	mkdir -p $(FLOW_CLOSE)
	HANDOFF_LEFS="$(FLOW_CLOSE_LEFS)" HANDOFF_DEF=$(FLOW_RESULTS)/6_final.def HANDOFF_RULES=$(FLOW_CLOSE_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(FLOW_CLOSE)/extract.log 2>&1 \
		|| { tail -20 $(FLOW_CLOSE)/extract.log; exit 1; }
	mv $@.part $@

$(FLOW_CLOSE)/6_final_slow.spef: FLOW_UNIT = $(word 1,$(FLOW_CLOSE_SPREAD))
$(FLOW_CLOSE)/6_final_fast.spef: FLOW_UNIT = $(word 2,$(FLOW_CLOSE_SPREAD))
$(FLOW_CLOSE)/6_final_%.spef: $(FLOW_CLOSE)/6_final_nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(FLOW_UNIT) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(FLOW_UNIT) PF' $@.part
	mv $@.part $@

$(FLOW_CLOSE)/6_final.def: $(FLOW_CLOSE)/6_final_slow.spef $(FLOW_CLOSE)/6_final_fast.spef $(CURDIR)/eco/eco.tcl \
		$(CURDIR)/eco/stock_cells.tcl $(CURDIR)/constraints/func.sdc $(FLOW_CLOSE_HOOK)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	cp $(FLOW_RESULTS)/6_final.sdc $(@D)/6_final.sdc
	ECO_STAGE=repair ECO_NAME=6_final ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/constraints/func.sdc \
		ECO_SPEF_SLOW=$(FLOW_CLOSE)/6_final_slow.spef ECO_SPEF_FAST=$(FLOW_CLOSE)/6_final_fast.spef \
		ECO_SETUP_MARGIN=$(FLOW_CLOSE_SETUP) ECO_HOLD_MARGIN=$(FLOW_CLOSE_HOLD) ECO_RESIZED_MAY_MOVE=$(FLOW_CLOSE_MOVES) ECO_REPAIR_HOOK=$(FLOW_CLOSE_HOOK) \
		$(FLOW_CLOSE_SESSION) ECO_OUT=$(FLOW_CLOSE) \
		$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/eco/eco.tcl > $(FLOW_CLOSE)/close.log 2>&1 \
		|| { tail -30 $(FLOW_CLOSE)/close.log; exit 1; }
	grep '^eco:' $(FLOW_CLOSE)/close.log

.PHONY: flow-close
flow-close: $(FLOW_CLOSE)/6_final.def

flow-final: flow-route
	$(FLOW_MAKE) finish
	$(MAKE) --no-print-directory flow-close
	mkdir -p $(FLOW_WORK)/logs/ihp-sg13g2/bragg/base_close $(FLOW_WORK)/reports/ihp-sg13g2/bragg/base_close
	$(FLOW_MAKE) FLOW_VARIANT=base_close do-gds > $(FLOW_CLOSE)/gds.log 2>&1 || { tail -30 $(FLOW_CLOSE)/gds.log; exit 1; }
	mkdir -p $(FLOW_FINAL)
	cp $(FLOW_CLOSE)/6_final.def $(FLOW_FINAL)/bragg.def
	cp $(FLOW_CLOSE)/6_final.gds $(FLOW_FINAL)/bragg.gds
	cp $(FLOW_CLOSE)/6_final.v $(FLOW_FINAL)/bragg.v
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_FINAL)/bragg.def FLOW_IMAGE=$(FLOW_FINAL)/bragg.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Hold the placed design to the floorplan and scan targets, and the supply
# feed points of sign-off to its TopMetal1 straps
FLOORPLAN_LEFS = --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
FLOORPLAN_CHECK = python3 $(CURDIR)/scripts/check_floorplan.py --config $(CURDIR)/flow/config.mk $(FLOORPLAN_LEFS)
POWER_FEEDS = python3 $(CURDIR)/scripts/power_feeds.py --config $(CURDIR)/flow/config.mk \
	--grid $(CURDIR)/flow/grid.tcl $(FLOORPLAN_LEFS)
POWER_FEEDS_FILE = $(CURDIR)/signoff/bragg.feeds.toml

flow-check: $(FLOW_WORK)/placed.def
	$(FLOORPLAN_CHECK) --def $< --netlist $(FLOW_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $<

# Hold the routed design to the same targets, its signal wiring included
# The netlist stays the synthesized one, because it only gives the cell
# area of the outline when the settings do not freeze it.
FLOORPLAN_ROUTED ?= $(FLOW_FINAL)/bragg.def

flow-check-routed:
	$(FLOORPLAN_CHECK) --routed --def $(FLOORPLAN_ROUTED) --netlist $(FLOW_NETLIST)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $(FLOORPLAN_ROUTED)

# Write the supply feed points that every sign-off configuration includes
power-feeds:
	$(POWER_FEEDS) --out $(POWER_FEEDS_FILE)

# Show the check refusing a rotated macro, a pin off its edge, TopMetal2,
# a chain that ends on a flop without a load of its own, a grid without
# core Metal5 straps, signal wires on Metal1 and TopMetal1, a placed layout
# given as routed, and scan outputs gated by anything but one AND with
# test_mode
FLOORPLAN_CASE = tests/cases/floorplan_rotated_macro
FLOORPLAN_ROUTED_CASE = tests/cases/floorplan_routed_wiring.def
FLOORPLAN_SCAN_CASE = tests/cases/scan_faults/gate_faults.def

flow-test: power-feeds-test
	mkdir -p $(FLOW_WORK)
	status=0; $(FLOORPLAN_CHECK) --def $(FLOORPLAN_CASE)/placed.def --netlist $(FLOORPLAN_CASE)/netlist.v \
		> $(FLOW_WORK)/floorplan_case.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL orientation: u_hold0.u_macro" $(FLOW_WORK)/floorplan_case.log
	grep -q "^FAIL pins: clk" $(FLOW_WORK)/floorplan_case.log
	grep -q "^FAIL layers: nothing on TopMetal2" $(FLOW_WORK)/floorplan_case.log
	grep -q "^FAIL scan: chain 0 ends on chain_last, which has 0 other loads" $(FLOW_WORK)/floorplan_case.log
	grep -q "^FAIL grid: VDD has 0 core Metal5 straps" $(FLOW_WORK)/floorplan_case.log
	@echo "test: floorplan check refused the rotated macro, the stray pin, TopMetal2, the bare chain end and the grid without core Metal5 straps"
	status=0; $(FLOORPLAN_CHECK) --routed --def $(FLOORPLAN_ROUTED_CASE) --netlist $(FLOORPLAN_CASE)/netlist.v \
		> $(FLOW_WORK)/floorplan_routed_case.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL layers: signal wires and patches on \['Metal1'.*'TopMetal1'\]" $(FLOW_WORK)/floorplan_routed_case.log
	grep -q "^FAIL layers: signal vias join .*'TopMetal1'\]" $(FLOW_WORK)/floorplan_routed_case.log
	status=0; $(FLOORPLAN_CHECK) --routed --def $(FLOORPLAN_CASE)/placed.def --netlist $(FLOORPLAN_CASE)/netlist.v \
		> $(FLOW_WORK)/floorplan_unrouted_case.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL layers: no signal wiring in a routed layout" $(FLOW_WORK)/floorplan_unrouted_case.log
	@echo "test: floorplan check refused signal wires on Metal1 and TopMetal1, and a routed check of a placed layout"
	status=0; $(FLOORPLAN_CHECK) --def $(FLOORPLAN_SCAN_CASE) --netlist $(FLOORPLAN_CASE)/netlist.v \
		> $(FLOW_WORK)/floorplan_scan_case.log || status=$$?; test $$status -eq 1
	grep -q "^PASS scan: chain 0 of 1 flops ends on scan_out\[0\] through scan_out_gate_0 with test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^PASS scan: chain 6 of 1 flops ends on scan_out\[6\] through scan_out_gate_6 with test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 1 .* scan_out_gate_1 (sg13g2_and2_1), an AND on chain_q\[1\] and rst_n, neither of them test_mode" \
		$(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 2 .* scan_out_gate_2 (sg13g2_and2_1), an AND on inverted test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 3 .* scan_out_gate_3 (sg13g2_or2_1), which is neither" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 4 of 1 flops ends on scan_out\[4\] without an AND with test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 5 of 1 flops ends on scan_out\[5\] through 2 ANDs with test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	grep -q "^FAIL scan: chain 7 of 1 flops passes scan_chain_gate_7, an AND with test_mode" $(FLOW_WORK)/floorplan_scan_case.log
	@echo "test: floorplan check passed the AND with test_mode and refused the AND on rst_n, the AND on inverted test_mode, the OR, the missing AND, two ANDs and an AND between flops"

# Show the committed feed points current, and the feed check refusing a
# file with the rails swapped and a layout with one VDD strap
power-feeds-test:
	mkdir -p $(FLOW_WORK)
	$(POWER_FEEDS) --check $(POWER_FEEDS_FILE)
	status=0; $(POWER_FEEDS) --check tests/cases/power_feeds_swapped.toml \
		> $(FLOW_WORK)/power_feeds_case.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL feeds: tests/cases/power_feeds_swapped.toml is stale" $(FLOW_WORK)/power_feeds_case.log
	status=0; $(POWER_FEEDS) --check $(POWER_FEEDS_FILE) --def $(FLOORPLAN_ROUTED_CASE) \
		> $(FLOW_WORK)/power_feeds_layout_case.log || status=$$?; test $$status -eq 1
	grep -q "^FAIL feeds: VDD has 1 TopMetal1 straps in the layout and 31 generated" $(FLOW_WORK)/power_feeds_layout_case.log
	@echo "test: feed check refused the swapped rails and the layout with one VDD strap"

# Show the flow stopping on a constraint that names nothing, an output
# without a delay, macros that do not fit, SRAMs left off the grid and a
# tie cell without a load
FLOW_STOPS = $(CURDIR)/tests/cases/flow_stops

define flow_stop
	mkdir -p $(FLOW_WORK)/stops
	status=0; $(MAKE) --no-print-directory -f $(CURDIR)/flow/flow.mk flow-global-place PNR_EXE=$(PNR_EXE) \
		FLOW_NETLIST=$(FLOW_NETLIST) FLOW_WORK=$(FLOW_WORK)/stops/$(1) $(2) \
		> $(FLOW_WORK)/stops/$(1).log 2>&1 || status=$$?; test $$status -ne 0
	grep -m1 "$(3)" $(FLOW_WORK)/stops/$(1).log
	@echo "test: the flow stopped on $(4)"
endef

flow-test-stops: $(FLOW_NETLIST)
	$(call flow_stop,unmatched,FLOW_SDC=$(FLOW_STOPS)/unmatched_port.sdc,FLW-0101,a constraint that names nothing)
	$(call flow_stop,unconstrained,FLOW_SDC=$(FLOW_STOPS)/open_outputs.sdc,FLW-0102,outputs without a delay)
	$(call flow_stop,macros,FLOORPLAN_UTILIZATION=0.75,FLW-0203,macros that do not fit the core)
	$(call flow_stop,supply,PDN_TCL=$(FLOW_STOPS)/grid_without_macro_grids.tcl,FLW-0302,SRAM supply pins without a via)
	$(call flow_stop,tie,POST_GLOBAL_PLACE_SKIP_IO_TCL=$(FLOW_STOPS)/stray_tie.tcl,FLW-0103,a tie cell without a load)

# Route the placed design globally to read the congestion map (outside CI)
flow-global-route: $(FLOW_WORK)/placed.def
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(FLOW_WORK)/congestion.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/congestion.tcl \
		| tee $(FLOW_WORK)/congestion.log

# Route the placed design in full to see that the grid and pins route (outside CI)
flow-route-check: $(FLOW_WORK)/placed.def
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_REPORT=$(FLOW_WORK)/route_drc.rpt \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(CURDIR)/flow/route_check.tcl \
		| tee $(FLOW_WORK)/route_check.log

# Draw the placed layout
flow-picture: $(FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$(FLOW_WORK)/placed.png \
		$(FLOW_VIEWER) -exit -no_init $(CURDIR)/flow/picture.tcl

# Print the time of each stage
flow-times:
	$(FLOW_MAKE) elapsed

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/placed.*

# Hand-off views

# Inputs and folders
# The ECO database takes the same targets through handoff-eco.
HANDOFF_TOP      ?= $(or $(TOP),bragg)
HANDOFF_DEF      ?= $(CURDIR)/build/flow/final/$(HANDOFF_TOP).def
HANDOFF_GDS      ?= $(HANDOFF_DEF:.def=.gds)
HANDOFF_NETLIST  ?= $(HANDOFF_DEF:.def=.v)
HANDOFF_OUT      ?= $(CURDIR)/build/handoff
HANDOFF_WORK     ?= $(CURDIR)/build/handoffwork
HANDOFF_THREADS  ?= 3

# Sessions
# The abstract, the timing models and the port timing that the models are
# checked against come from the router. Parasitics and constraints come from
# openroad, whose extractor and timer sign-off runs: the router's extraction
# gave 1.7% more capacitance from the same rules, and its copy of the clock
# arrival helper chose another reference register for the port budgets.
HANDOFF_EXE      ?= $(PNR_EXE)
HANDOFF_OPENROAD ?= openroad

# Views of the kit
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_RULES   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cell Liberty of the frozen database
# Every session that reads it stops on another revision. The frozen database
# is signed off with the platform's copy, and handoff-eco gives the ECO
# database the PDK's.
HANDOFF_CELLS    ?= $(HANDOFF_PLATFORM)/lib
HANDOFF_REVISION ?= 0.1.3
HANDOFF_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACROS   = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LEFS     = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAMS)/lef/$(macro).lef)

# Corners
# Sign-off extracts with nominal rules and writes the slow corner with a
# capacitance unit of 1.12 pF and the fast one with 0.88 pF, at nominal
# resistance. The SRAMs' fast view is characterized at -55 C.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCALE_slow_1p08V_125C  = 1.12
HANDOFF_SCALE_typ_1p20V_25C    = 1
HANDOFF_SCALE_fast_1p32V_m40C  = 0.88
HANDOFF_SRAM_slow_1p08V_125C   = slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C     = typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C   = fast_1p32V_m55C
handoff_libs = $(HANDOFF_CELLS)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAMS)/lib/$(macro)_$(HANDOFF_SRAM_$(1)).lib)

# Modes
HANDOFF_MODES     = func shift
HANDOFF_SDC_func  = $(CURDIR)/constraints/func.sdc
HANDOFF_SDC_shift = $(CURDIR)/constraints/shift.sdc

# ECO scripts, with the kit update that writes what they read
HANDOFF_ECO_FILES = $(sort $(wildcard $(CURDIR)/eco/*.tcl $(CURDIR)/eco/*.py $(CURDIR)/eco/*.mk $(CURDIR)/eco/*.rst))

HANDOFF_VIEWS = $(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).lef pin_order.csv \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef $(HANDOFF_TOP)_$(corner).lib) \
	eco_scripts

HANDOFF_SESSION = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_TOP=$(HANDOFF_TOP) \
	HANDOFF_REVISION=$(HANDOFF_REVISION)
HANDOFF_CHECKER = $(CURDIR)/flow/handoff_check.tcl
HANDOFF_CHECK   = HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_REVISION=$(HANDOFF_REVISION) HANDOFF_HELD_OUTPUTS="$(HANDOFF_HELD_OUTPUTS)" \
	tclsh $(HANDOFF_CHECKER)

# Outputs that the functional mode holds constant, so that the model has no arc to them
# The scan outputs are the AND of their chain's last flop and test_mode.
HANDOFF_HELD_OUTPUTS ?= scan_out
HANDOFF_CELL_CHECK = $(CURDIR)/flow/handoff_revision.tcl $(HANDOFF_WORK)/cells.txt

.PHONY: handoff handoff-eco handoff-eco-pins handoff-eco-pins-test handoff-test handoff-test-views handoff-cells

# Note the cell Liberty in use
# The file changes only with the folder or the revision, and the views that
# rest on the cells are then written again.
$(HANDOFF_WORK)/cells.txt: handoff-cells
	@mkdir -p $(@D)
	@echo "$(HANDOFF_REVISION) $(HANDOFF_CELLS)" | cmp -s - $@ || echo "$(HANDOFF_REVISION) $(HANDOFF_CELLS)" > $@

# Run one step, note its tool and time, and check what it wrote
# A view that fails its check is renamed to .failed, so that make builds it
# again on the next call.
define handoff_step
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/steps
	@echo "handoff: writing $(notdir $@) with $(2)"
	@rm -rf $@ $@.failed
	@start=$$(date +%s.%N); \
	( $(3) ) > $(HANDOFF_WORK)/logs/$(notdir $@).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(notdir $@).log; exit 1; }; \
	echo "$(2) $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}')" > $(HANDOFF_WORK)/steps/$(notdir $@).step
	@$(HANDOFF_CHECK) $(1) $@ $(HANDOFF_NETLIST) $(4) > $(HANDOFF_WORK)/steps/$(notdir $@).check 2>&1; status=$$?; \
	cat $(HANDOFF_WORK)/steps/$(notdir $@).check; \
	if [ $$status -ne 0 ]; then test ! -e $@ || mv $@ $@.failed; exit 1; fi
endef

# Copy the layout and the netlist
$(HANDOFF_OUT)/$(HANDOFF_TOP).gds: $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_CHECKER)
	$(call handoff_step,gds,cp,cp $(HANDOFF_GDS) $@ && cmp $(HANDOFF_GDS) $@)

$(HANDOFF_OUT)/$(HANDOFF_TOP).v: $(HANDOFF_NETLIST) $(HANDOFF_CHECKER)
	$(call handoff_step,verilog,cp,cp $< $@)

# Write the abstract and hold it to the layout
$(HANDOFF_OUT)/$(HANDOFF_TOP).lef: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(CURDIR)/flow/handoff_lef.tcl $(HANDOFF_CHECKER)
	$(call handoff_step,lef,$(notdir $(HANDOFF_EXE)),$(HANDOFF_SESSION) HANDOFF_LEF=$@ \
		$(HANDOFF_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_lef.tcl,$(HANDOFF_DEF))

# Extract once at nominal capacitance
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_RULES) $(CURDIR)/flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: extracting $(notdir $(HANDOFF_DEF)) with $(HANDOFF_RULES)"
	$(HANDOFF_SESSION) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@.part \
		$(HANDOFF_OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_spef.tcl \
		> $(HANDOFF_WORK)/logs/nominal.spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/nominal.spef.log; exit 1; }
	mv $@.part $@

# Give each corner its capacitance unit
$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_WORK)/nominal.spef $(HANDOFF_CHECKER)
	$(call handoff_step,spef,awk,awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(HANDOFF_SCALE_$*) PF"; done = 1; next} {print}' \
		$< > $@,$(HANDOFF_SCALE_$*) $(HANDOFF_DEF))

# Write each mode's constraints as signed off, and read them back
# Sign-off picks the reference register of the port budgets at each corner
# alone, and one file can hold one. It is taken at the fast corner, where
# the ports' hold binds. The driving cell loses its library name, so that
# the file reads at any corner.
HANDOFF_SDC_CORNER ?= fast_1p32V_m40C

$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(CURDIR)/constraints/%.sdc \
		$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_SDC_CORNER).spef $(CURDIR)/flow/handoff_sdc.tcl $(CURDIR)/flow/handoff_sdc_read.tcl $(HANDOFF_CHECKER) \
		$(HANDOFF_CELLS)/sg13g2_stdcell_$(HANDOFF_SDC_CORNER).lib $(HANDOFF_CELL_CHECK)
	$(call handoff_step,sdc,$(HANDOFF_OPENROAD),$(HANDOFF_SESSION) \
		HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_SDC_CORNER))" \
		HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_SDC_CORNER).spef \
		HANDOFF_MODE_SDC=$(HANDOFF_SDC_$*) HANDOFF_SDC=$(HANDOFF_WORK)/written_$*.sdc \
		$(HANDOFF_OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_sdc.tcl && \
		sed -e '/^set_driving_cell/s/ -library [^ ]*//' $(HANDOFF_WORK)/written_$*.sdc > $@ && \
		{ $(HANDOFF_SESSION) HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_SDC_CORNER))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$@ \
		$(HANDOFF_OPENROAD) -exit -no_init $(CURDIR)/flow/handoff_sdc_read.tcl > $(HANDOFF_WORK)/logs/read_$*.log 2>&1 || true; },$(HANDOFF_WORK)/logs/read_$*.log)

# Write each corner's timing model from the constraints without drivers
# A driving cell, the clock's above all, would be counted into every arc.
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_OUT)/$(HANDOFF_TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_WORK)/model.sdc $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef \
		$(HANDOFF_WORK)/timing_%.txt $(CURDIR)/flow/handoff_lib.tcl $(HANDOFF_CHECKER) $(HANDOFF_CELLS)/sg13g2_stdcell_%.lib $(HANDOFF_CELL_CHECK)
	$(call handoff_step,lib,$(notdir $(HANDOFF_EXE)),$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$*.spef HANDOFF_LIB=$@ \
		$(HANDOFF_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_lib.tcl,$* $(HANDOFF_WORK)/model.sdc $(HANDOFF_WORK)/timing_$*.txt)

# Time the block's ports at each corner in a session like the model's
$(HANDOFF_WORK)/timing_%.txt: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_WORK)/model.sdc $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef \
		$(CURDIR)/flow/handoff_timing.tcl $(HANDOFF_CELLS)/sg13g2_stdcell_%.lib $(HANDOFF_CELL_CHECK)
	@echo "handoff: timing the ports at $*"
	$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$*.spef HANDOFF_TIMING=$@.part \
		$(HANDOFF_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_timing.tcl \
		> $(HANDOFF_WORK)/logs/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/timing_$*.log; exit 1; }
	mv $@.part $@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).txt)

# Write the pin order
$(HANDOFF_OUT)/pin_order.csv: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(CURDIR)/scripts/pin_order.py $(HANDOFF_CHECKER)
	$(call handoff_step,pins,python3,python3 $(CURDIR)/scripts/pin_order.py $(HANDOFF_DEF) --out $@)

# Copy the ECO scripts
$(HANDOFF_OUT)/eco_scripts: $(HANDOFF_ECO_FILES) $(HANDOFF_CHECKER)
	$(call handoff_step,eco,cp,mkdir -p $@ && cp $(HANDOFF_ECO_FILES) $@/,$(CURDIR)/eco)

# Build every view and list them with their tool, time and check
handoff: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	@printf '%-34s %10s  %-8s %7s  %s\n' view bytes tool seconds check > $(HANDOFF_OUT)/views.txt
	@for view in $(HANDOFF_VIEWS); do \
		read tool seconds < $(HANDOFF_WORK)/steps/$$view.step || exit 1; \
		grep -q '^check: PASS' $(HANDOFF_WORK)/steps/$$view.check && ! grep -q '^check: FAIL' $(HANDOFF_WORK)/steps/$$view.check \
			|| { echo "handoff: $$view has no passed check"; exit 1; }; \
		printf '%-34s %10s  %-8s %7s  %s\n' $$view $$(du -sb $(HANDOFF_OUT)/$$view | cut -f1) $$tool $$seconds \
			"$$(grep -h '^check:' $(HANDOFF_WORK)/steps/$$view.check | sed 's/^check: //' | paste -sd ';' -)"; \
	done >> $(HANDOFF_OUT)/views.txt
	@cat $(HANDOFF_OUT)/views.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT) from $(HANDOFF_DEF), cell Liberty $(HANDOFF_REVISION)"

# Views of the ECO database, with the updated extraction rules and the PDK's cells
HANDOFF_ECO_DEF      ?= $(CURDIR)/build/eco/final/$(HANDOFF_TOP).def
HANDOFF_ECO_RULES    ?= $(CURDIR)/build/eco/kit/openrcx/IHP_rcx_patterns.rules
HANDOFF_ECO_OUT      ?= $(CURDIR)/build/handoff/eco
HANDOFF_ECO_WORK     ?= $(CURDIR)/build/handoffwork/eco
HANDOFF_ECO_REVISION  = $(ECO_REVISION)
HANDOFF_ECO_CELLS     = $(ECO_CELL_LIBS)

# The PDK's cell Liberty is linked by eco-cells after a check of its revision.
handoff-eco: eco-cells
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(HANDOFF_ECO_DEF) HANDOFF_RULES=$(HANDOFF_ECO_RULES) \
		HANDOFF_CELLS=$(HANDOFF_ECO_CELLS) HANDOFF_REVISION=$(HANDOFF_ECO_REVISION) \
		HANDOFF_OUT=$(HANDOFF_ECO_OUT) HANDOFF_WORK=$(HANDOFF_ECO_WORK)

# Compare the ECO database's pins and pin order with the frozen database's
# The ECO changes no pin, so only the antenna figures of a pin may differ.
HANDOFF_PIN_COMPARE = python3 $(CURDIR)/scripts/pin_compare.py

handoff-eco-pins:
	$(HANDOFF_PIN_COMPARE) --lef $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_ECO_OUT)/$(HANDOFF_TOP).lef \
		--order $(HANDOFF_OUT)/pin_order.csv $(HANDOFF_ECO_OUT)/pin_order.csv

# Show the comparison refusing a moved pin and two swapped rows of pin order
handoff-eco-pins-test:
	mkdir -p $(HANDOFF_WORK)/cases
	status=0; $(HANDOFF_PIN_COMPARE) --lef $(HANDOFF_CASES)/good.lef $(HANDOFF_CASES)/moved_pin.lef \
		--order $(HANDOFF_CASES)/off_edge.csv $(HANDOFF_CASES)/off_edge.csv > $(HANDOFF_WORK)/cases/pins_moved.log || status=$$?; \
		test $$status -eq 1
	grep -F "pin_compare: FAIL pin data_out[0] differs" $(HANDOFF_WORK)/cases/pins_moved.log
	@echo "test: the pin comparison refused a moved pin"
	awk -F, 'NR == 3 {held = $$0; next} NR == 4 {print; print held; next} {print}' $(HANDOFF_CASES)/off_edge.csv \
		> $(HANDOFF_WORK)/cases/swapped.csv
	status=0; $(HANDOFF_PIN_COMPARE) --lef $(HANDOFF_CASES)/good.lef $(HANDOFF_CASES)/good.lef \
		--order $(HANDOFF_CASES)/off_edge.csv $(HANDOFF_WORK)/cases/swapped.csv > $(HANDOFF_WORK)/cases/pins_swapped.log || status=$$?; \
		test $$status -eq 1
	grep -F "pin_compare: FAIL pin order row 1" $(HANDOFF_WORK)/cases/pins_swapped.log
	@echo "test: the pin comparison refused two swapped rows of pin order"

test: handoff-eco-pins-test

# Show every check refusing a bad view
HANDOFF_CASES = $(CURDIR)/tests/cases/handoff
HANDOFF_CASE_SESSION = HANDOFF_LEFS="$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef" \
	HANDOFF_LIBS=$(HANDOFF_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib HANDOFF_NETLIST=$(HANDOFF_CASES)/netlist.v HANDOFF_TOP=bragg \
	HANDOFF_REVISION=$(HANDOFF_REVISION)

test: handoff-test

define handoff_case
	status=0; HANDOFF_TOP=bragg HANDOFF_REVISION=$(or $(8),0.1.3) tclsh $(CURDIR)/flow/handoff_check.tcl $(2) $(3) $(HANDOFF_CASES)/netlist.v $(4) \
		> $(HANDOFF_WORK)/cases/$(1).log 2>&1 || status=$$?; cat $(HANDOFF_WORK)/cases/$(1).log; test $$status -eq $(5)
	grep -qF "$(6)" $(HANDOFF_WORK)/cases/$(1).log
	@echo "test: the $(2) check $(7)"
endef

handoff_comma := ,
HANDOFF_CASE_TIMING = $(HANDOFF_CASES)/good.sdc $(HANDOFF_CASES)/timing_slow.txt

handoff-test:
	rm -rf $(HANDOFF_WORK)/cases && mkdir -p $(HANDOFF_WORK)/cases
	$(call handoff_case,lef_pin,lef,$(HANDOFF_CASES)/missing_pin.lef,$(HANDOFF_CASES)/block.def,1,1 of 6 ports has no LEF pin (rst_n),refused an abstract without one pin)
	$(call handoff_case,lef_moved,lef,$(HANDOFF_CASES)/moved_pin.lef,$(HANDOFF_CASES)/block.def,1,pin data_out[0] differs from the layout,refused an abstract with a pin off its place in the layout)
	$(call handoff_case,lef_empty,lef,$(HANDOFF_CASES)/empty.lef,$(HANDOFF_CASES)/block.def,1,it is missing or empty,refused an empty view)
	$(call handoff_case,lib_clock,lib,$(HANDOFF_CASES)/no_clock.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),1,no pin is a clock,refused a Liberty without a clock pin)
	$(call handoff_case,lib_corner,lib,$(HANDOFF_CASES)/good.lib,fast_1p32V_m40C $(HANDOFF_CASE_TIMING),1,nominal voltage 1.08 is not that of fast_1p32V_m40C,refused a Liberty of another corner)
	$(call handoff_case,lib_arc,lib,$(HANDOFF_CASES)/no_hold.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),1,input data_in[1] has no hold arc against clk,refused a Liberty without one hold arc)
	$(call handoff_case,lib_setup,lib,$(HANDOFF_CASES)/shifted_setup.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),1,setup of data_in[0] (rise) from clk is 0.30000 ns in the model,refused a Liberty with a setup 50 ps late)
	$(call handoff_case,lib_pessimistic,lib,$(HANDOFF_CASES)/pessimistic_setup.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),1,setup of data_in[0] (rise) from clk is 0.25700 ns in the model,refused a Liberty with a setup 5 ps above the block's with the other inputs loaded)
	$(call handoff_case,lib_revision,lib,$(HANDOFF_CASES)/good.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),1,the block's timing was made with cell Liberty revision 0.1.3$(handoff_comma) not the database's 0.1.4,refused port timing of another cell revision,0.1.4)
	$(call handoff_case,spef_net,spef,$(HANDOFF_CASES)/missing_net.spef,1 $(HANDOFF_CASES)/block.def,1,1 net with a load is missing (n1),refused a SPEF without a loaded net)
	$(call handoff_case,spef_scale,spef,$(HANDOFF_CASES)/good.spef,1.12 $(HANDOFF_CASES)/block.def,1,its capacitance unit is 1.0 pF$(handoff_comma) not the corner's 1.12 pF,refused nominal parasitics as the slow corner's)
	$(call handoff_case,spef_unread,spef,$(HANDOFF_CASES)/good.spef,1 $(HANDOFF_CASES)/absent.def,2,cannot check,refused parasitics whose layout cannot be read)
	$(call handoff_case,sdc_output,sdc,$(HANDOFF_CASES)/open_output.sdc,,1,1 port has no set_output_delay -min (data_out[1]),refused an output without a minimum delay)
	$(HANDOFF_CASE_SESSION) HANDOFF_SDC=$(HANDOFF_CASES)/unmatched.sdc \
		$(HANDOFF_OPENROAD) -exit -no_init $(CURDIR)/flow/handoff_sdc_read.tcl > $(HANDOFF_WORK)/cases/read_unmatched.log 2>&1 || true
	$(call handoff_case,sdc_name,sdc,$(HANDOFF_CASES)/unmatched.sdc,$(HANDOFF_WORK)/cases/read_unmatched.log,1,port 'data_out[2]' not found,refused constraints that name a port the netlist lacks)
	$(call handoff_case,pins_edge,pins,$(HANDOFF_CASES)/off_edge.csv,,1,signal pin data_out[0] lies on no edge,refused a pin on no edge)
	$(call handoff_case,gds_header,gds,$(HANDOFF_CASES)/netlist.v,,1,it does not begin with a GDS header record,refused a file that is no GDS)
	$(call handoff_case,verilog_empty,verilog,$(HANDOFF_CASES)/no_instances.v,,1,module bragg has no instances,refused a netlist without instances)
	mkdir -p $(HANDOFF_WORK)/cases/eco_scripts && cp $(filter-out %/whatif.tcl,$(HANDOFF_ECO_FILES)) $(HANDOFF_WORK)/cases/eco_scripts/
	$(call handoff_case,eco_script,eco,$(HANDOFF_WORK)/cases/eco_scripts,$(CURDIR)/eco,1,1 script of eco is missing (whatif.tcl),refused the ECO scripts without one of them)
	status=0; HANDOFF_TOP=bragg HANDOFF_REVISION=0.1.3 HANDOFF_HELD_OUTPUTS=data_out tclsh $(CURDIR)/flow/handoff_check.tcl lib \
		$(HANDOFF_CASES)/good.lib $(HANDOFF_CASES)/netlist.v slow_1p08V_125C $(HANDOFF_CASE_TIMING) \
		> $(HANDOFF_WORK)/cases/lib_held.log 2>&1 || status=$$?; cat $(HANDOFF_WORK)/cases/lib_held.log; test $$status -eq 1
	grep -qF "has a delay arc from clk, though the mode holds it constant" $(HANDOFF_WORK)/cases/lib_held.log
	@echo "test: the lib check refused a delay arc to an output that the mode holds constant"
	$(call handoff_case,good_lef,lef,$(HANDOFF_CASES)/good.lef,$(HANDOFF_CASES)/block.def,0,PASS lef good.lef,passed an abstract that matches its layout)
	$(call handoff_case,good_lib,lib,$(HANDOFF_CASES)/good.lib,slow_1p08V_125C $(HANDOFF_CASE_TIMING),0,PASS lib good.lib,passed a Liberty that matches the block's timing)
	$(call handoff_case,good_spef,spef,$(HANDOFF_CASES)/good.spef,1 $(HANDOFF_CASES)/block.def,0,7 nets as the layout routes,passed parasitics with an unloaded net alone missing)
	$(HANDOFF_CASE_SESSION) HANDOFF_SDC=$(HANDOFF_CASES)/good.sdc \
		$(HANDOFF_OPENROAD) -exit -no_init $(CURDIR)/flow/handoff_sdc_read.tcl > $(HANDOFF_WORK)/cases/read_good.log 2>&1 || true
	$(call handoff_case,good_sdc,sdc,$(HANDOFF_CASES)/good.sdc,$(HANDOFF_WORK)/cases/read_good.log,0,no complaint,passed complete constraints that read back)
	status=0; python3 $(CURDIR)/scripts/pin_order.py $(HANDOFF_CASES)/off_edge.def --out $(HANDOFF_WORK)/cases/off_edge.csv \
		> $(HANDOFF_WORK)/cases/pin_order.log 2>&1 || status=$$?; test $$status -eq 1
	grep -F "pin data_out[0] touches 0 edges" $(HANDOFF_WORK)/cases/pin_order.log
	@echo "test: the pin order refused a pin that touches no edge"
	status=0; $(HANDOFF_CASE_SESSION) HANDOFF_LIBS=$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib HANDOFF_REVISION=0.1.4 \
		HANDOFF_DEF=$(HANDOFF_CASES)/block.def HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODEL_SDC=$(HANDOFF_CASES)/good.sdc \
		HANDOFF_SPEF=$(HANDOFF_CASES)/good.spef HANDOFF_LIB=$(HANDOFF_WORK)/cases/revision.lib \
		$(HANDOFF_EXE) -exit -no_init $(CURDIR)/flow/handoff_lib.tcl > $(HANDOFF_WORK)/cases/revision.log 2>&1 || status=$$?; \
		cat $(HANDOFF_WORK)/cases/revision.log; test $$status -eq 1 && test ! -e $(HANDOFF_WORK)/cases/revision.lib
	grep -F "sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.3, but this database is timed with 0.1.4" $(HANDOFF_WORK)/cases/revision.log
	@echo "test: the model's session stopped on the 0.1.3 cell Liberty given for 0.1.4"

# Show the abstract's check refusing the built LEF with one pin cut out
handoff-test-views: $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
	mkdir -p $(HANDOFF_WORK)/cases
	awk '/^  PIN s_axis_tvalid$$/{skip=1} !skip{print} skip&&/^  END s_axis_tvalid$$/{skip=0}' $< > $(HANDOFF_WORK)/cases/cut_pin.lef
	test $$(grep -c '^  PIN ' $(HANDOFF_WORK)/cases/cut_pin.lef) -eq $$(( $$(grep -c '^  PIN ' $<) - 1 ))
	status=0; $(HANDOFF_CHECK) lef $(HANDOFF_WORK)/cases/cut_pin.lef $(HANDOFF_NETLIST) $(HANDOFF_DEF) \
		> $(HANDOFF_WORK)/cases/cut_pin.log 2>&1 || status=$$?; test $$status -eq 1
	grep -F "ports has no LEF pin (s_axis_tvalid)" $(HANDOFF_WORK)/cases/cut_pin.log
	@echo "test: the abstract's check refused the built LEF without s_axis_tvalid"

# Route a net from every signal pin of the abstract to the edge of a trial die
# The block sits 302.4 um (90 times 3.36 um, the common pitch of the Metal1 to
# Metal5 tracks) inside every edge, so that its pins stay on the die's tracks.
# The router gets every layer that a chip has above Metal1.
PIN_ACCESS_MARGIN  ?= 302.4
PIN_ACCESS_LAYERS  ?= Metal2-TopMetal2
PIN_ACCESS_THREADS ?= 4
PIN_ACCESS_WORK    ?= $(HANDOFF_WORK)/pin_access

define pin_access_trial
	rm -rf $(2) && mkdir -p $(2)
	@echo "pin access: routing $(1) in a trial die"
	status=0; PIN_ACCESS_TECH_LEF=$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef PIN_ACCESS_LEF=$(1) PIN_ACCESS_TOP=$(HANDOFF_TOP) \
		PIN_ACCESS_MARGIN=$(3) PIN_ACCESS_LAYERS=$(PIN_ACCESS_LAYERS) PIN_ACCESS_WORK=$(2) \
		$(HANDOFF_EXE) -exit -no_init -threads $(PIN_ACCESS_THREADS) $(CURDIR)/flow/handoff_pin_access.tcl \
		> $(2)/trial.log 2>&1 || status=$$?; \
	grep '^pin access:' $(2)/trial.log; test $$status -eq $(4) || { tail -20 $(2)/trial.log; exit 1; }
endef

.PHONY: handoff-pin-access handoff-pin-access-test

handoff: handoff-pin-access

handoff-pin-access: $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
	$(call pin_access_trial,$<,$(PIN_ACCESS_WORK),$(PIN_ACCESS_MARGIN),0)

# Show the trial refusing an abstract with a pin under its obstruction
test: handoff-pin-access-test

handoff-pin-access-test:
	$(call pin_access_trial,$(HANDOFF_CASES)/buried_pin.lef,$(HANDOFF_WORK)/pin_access_case,20.16,1)
	grep -qF "pin access: not reached: data_in[1]" $(HANDOFF_WORK)/pin_access_case/trial.log
	@echo "test: the pin access trial refused an abstract with data_in[1] under its obstruction"

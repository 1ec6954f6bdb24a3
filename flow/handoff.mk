# Hand-off views

# Inputs and folders
# The ECO database takes the same targets with HANDOFF_DEF, HANDOFF_OUT and
# HANDOFF_RULES set to its own DEF, folder and extraction rules.
HANDOFF_TOP      ?= $(or $(TOP),bragg)
HANDOFF_DEF      ?= $(CURDIR)/build/flow/final/$(HANDOFF_TOP).def
HANDOFF_GDS      ?= $(HANDOFF_DEF:.def=.gds)
HANDOFF_NETLIST  ?= $(HANDOFF_DEF:.def=.v)
HANDOFF_OUT      ?= $(CURDIR)/build/handoff
HANDOFF_WORK     ?= $(patsubst %/,%,$(HANDOFF_OUT))work
HANDOFF_MODE_SDC ?= $(CURDIR)/constraints/func.sdc
HANDOFF_THREADS  ?= 4

# Sessions
# Parasitics and constraints come from openroad, whose extractor and timer
# sign-off runs. The router has no adjust_rc to scale a corner, its own
# extraction gave 1.7% more capacitance from the same rules, and its copy of
# the clock arrival helper chose another reference register for the port
# budgets, which gave the ports 3 ps more hold slack at the fast corner.
HANDOFF_EXE      ?= $(PNR_EXE)
HANDOFF_OPENROAD ?= openroad

# Views of the kit
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_RULES   ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
HANDOFF_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MACROS   = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LEFS     = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAMS)/lef/$(macro).lef)

# Corners
# Sign-off extracts the slow corner at 1.12 and the fast corner at 0.88
# times the nominal capacitance of the rules, with nominal resistance.
# The SRAMs' fast view is characterized at -55 C.
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCALE_slow_1p08V_125C  = 1.12
HANDOFF_SCALE_typ_1p20V_25C    = 1.0
HANDOFF_SCALE_fast_1p32V_m40C  = 0.88
HANDOFF_SRAM_slow_1p08V_125C   = slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C     = typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C   = fast_1p32V_m55C
handoff_libs = $(HANDOFF_CELLS)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_SRAMS)/lib/$(macro)_$(HANDOFF_SRAM_$(1)).lib)

HANDOFF_VIEWS = $(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).lef $(HANDOFF_TOP).sdc pin_order.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).spef $(HANDOFF_TOP)_$(corner).lib)

HANDOFF_SESSION = HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF)
HANDOFF_CHECK   = HANDOFF_TOP=$(HANDOFF_TOP) tclsh $(CURDIR)/flow/handoff_check.tcl

.PHONY: handoff handoff-test handoff-test-views

# Run one step, note its tool and time, and check what it wrote
# A view that fails its check is renamed to .failed, so that make builds it
# again on the next call.
define handoff_step
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/steps
	@echo "handoff: writing $(notdir $@) with $(2)"
	@rm -f $@ $@.failed
	@start=$$(date +%s.%N); \
	( $(3) ) > $(HANDOFF_WORK)/logs/$(notdir $@).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(notdir $@).log; exit 1; }; \
	echo "$(2) $$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}')" > $(HANDOFF_WORK)/steps/$(notdir $@).step
	@$(HANDOFF_CHECK) $(1) $@ $(HANDOFF_NETLIST) $(4) > $(HANDOFF_WORK)/steps/$(notdir $@).check 2>&1; status=$$?; \
	cat $(HANDOFF_WORK)/steps/$(notdir $@).check; \
	if [ $$status -ne 0 ]; then test ! -f $@ || mv $@ $@.failed; exit 1; fi
endef

# Copy the layout and the netlist
$(HANDOFF_OUT)/$(HANDOFF_TOP).gds: $(HANDOFF_GDS) $(HANDOFF_NETLIST)
	$(call handoff_step,gds,cp,cp $< $@ && cmp $< $@)

$(HANDOFF_OUT)/$(HANDOFF_TOP).v: $(HANDOFF_NETLIST)
	$(call handoff_step,verilog,cp,cp $< $@)

# Write the abstract
$(HANDOFF_OUT)/$(HANDOFF_TOP).lef: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(CURDIR)/flow/handoff_lef.tcl
	$(call handoff_step,lef,$(notdir $(HANDOFF_EXE)),$(HANDOFF_SESSION) HANDOFF_LEF=$@ \
		$(HANDOFF_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_lef.tcl)

# Extract each corner
# The slow and fast corners are held to the nominal one by their scale.
$(HANDOFF_OUT)/$(HANDOFF_TOP)_typ_1p20V_25C.spef: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_RULES) $(CURDIR)/flow/handoff_spef.tcl
	$(call handoff_step,spef,$(HANDOFF_OPENROAD),$(HANDOFF_SESSION) HANDOFF_RULES=$(HANDOFF_RULES) \
		HANDOFF_CAP_SCALE=$(HANDOFF_SCALE_typ_1p20V_25C) HANDOFF_SPEF=$@ \
		$(HANDOFF_OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_spef.tcl)

$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_RULES) $(CURDIR)/flow/handoff_spef.tcl \
		$(HANDOFF_OUT)/$(HANDOFF_TOP)_typ_1p20V_25C.spef
	$(call handoff_step,spef,$(HANDOFF_OPENROAD),$(HANDOFF_SESSION) HANDOFF_RULES=$(HANDOFF_RULES) \
		HANDOFF_CAP_SCALE=$(HANDOFF_SCALE_$*) HANDOFF_SPEF=$@ \
		$(HANDOFF_OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_spef.tcl)
	@$(HANDOFF_CHECK) scale $@ $(HANDOFF_NETLIST) $(HANDOFF_OUT)/$(HANDOFF_TOP)_typ_1p20V_25C.spef $(HANDOFF_SCALE_$*) \
		>> $(HANDOFF_WORK)/steps/$(notdir $@).check || { tail -1 $(HANDOFF_WORK)/steps/$(notdir $@).check; mv $@ $@.failed; exit 1; }
	@tail -1 $(HANDOFF_WORK)/steps/$(notdir $@).check

# Write the constraints as signed off
# Sign-off picks the reference register of the port budgets at each corner
# alone, and one file can hold one. It is taken at the fast corner, where
# the ports' hold binds. The driving cell loses its library name, so that
# the file reads at any corner.
HANDOFF_SDC_CORNER ?= fast_1p32V_m40C

$(HANDOFF_OUT)/$(HANDOFF_TOP).sdc: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_MODE_SDC) \
		$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_SDC_CORNER).spef $(CURDIR)/flow/handoff_sdc.tcl
	$(call handoff_step,sdc,$(HANDOFF_OPENROAD),$(HANDOFF_SESSION) \
		HANDOFF_LIBS="$(call handoff_libs,$(HANDOFF_SDC_CORNER))" \
		HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_SDC_CORNER).spef \
		HANDOFF_MODE_SDC=$(HANDOFF_MODE_SDC) HANDOFF_SDC=$(HANDOFF_WORK)/written.sdc \
		$(HANDOFF_OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_sdc.tcl && \
		sed -e '/^set_driving_cell/s/ -library [^ ]*//' $(HANDOFF_WORK)/written.sdc > $@)

# Write each corner's timing model from the constraints without drivers
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_OUT)/$(HANDOFF_TOP).sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_WORK)/model.sdc $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef \
		$(CURDIR)/flow/handoff_lib.tcl
	$(call handoff_step,lib,$(notdir $(HANDOFF_EXE)),$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
		HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$*.spef HANDOFF_LIB=$@ \
		$(HANDOFF_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(CURDIR)/flow/handoff_lib.tcl,$* $(HANDOFF_WORK)/model.sdc)

# Write the pin order
$(HANDOFF_OUT)/pin_order.csv: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(CURDIR)/scripts/pin_order.py
	$(call handoff_step,pins,python3,python3 $(CURDIR)/scripts/pin_order.py $(HANDOFF_DEF) --out $@)

# Build every view and list them with their tool, time and check
handoff: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS))
	@printf '%-34s %10s  %-8s %7s  %s\n' view bytes tool seconds check > $(HANDOFF_OUT)/views.txt
	@for view in $(HANDOFF_VIEWS); do \
		read tool seconds < $(HANDOFF_WORK)/steps/$$view.step || exit 1; \
		grep -q '^check: PASS' $(HANDOFF_WORK)/steps/$$view.check && ! grep -q '^check: FAIL' $(HANDOFF_WORK)/steps/$$view.check \
			|| { echo "handoff: $$view has no passed check"; exit 1; }; \
		printf '%-34s %10s  %-8s %7s  %s\n' $$view $$(stat -c %s $(HANDOFF_OUT)/$$view) $$tool $$seconds \
			"$$(grep -h '^check:' $(HANDOFF_WORK)/steps/$$view.check | sed 's/^check: //' | paste -sd ';' -)"; \
	done >> $(HANDOFF_OUT)/views.txt
	@cat $(HANDOFF_OUT)/views.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT) from $(HANDOFF_DEF)"

# Show every check refusing a bad view
HANDOFF_CASES = $(CURDIR)/tests/cases/handoff

test: handoff-test

define handoff_case
	status=0; HANDOFF_TOP=bragg tclsh $(CURDIR)/flow/handoff_check.tcl $(2) $(HANDOFF_CASES)/$(3) $(HANDOFF_CASES)/netlist.v $(4) \
		> $(HANDOFF_WORK)/cases/$(1).log 2>&1 || status=$$?; test $$status -eq $(5)
	grep -F "$(6)" $(HANDOFF_WORK)/cases/$(1).log
	@echo "test: the $(2) check $(7)"
endef

handoff-test:
	mkdir -p $(HANDOFF_WORK)/cases
	$(call handoff_case,lef,lef,missing_pin.lef,,1,1 of 6 ports has no LEF pin (rst_n),refused a LEF without one pin)
	$(call handoff_case,lib,lib,no_clock.lib,slow_1p08V_125C $(HANDOFF_CASES)/good.sdc,1,no pin is a clock,refused a Liberty without a clock pin)
	$(call handoff_case,corner,lib,no_clock.lib,fast_1p32V_m40C $(HANDOFF_CASES)/good.sdc,1,nominal voltage 1.08 is not that of fast_1p32V_m40C,refused a Liberty of another corner)
	$(call handoff_case,spef,spef,missing_net.spef,,1,1 net with a load is missing (n1),refused a SPEF without a loaded net)
	$(call handoff_case,scale,scale,missing_net.spef,$(HANDOFF_CASES)/good.spef 1.12,1,times the nominal,refused parasitics at the wrong scale)
	$(call handoff_case,sdc,sdc,open_output.sdc,,1,1 port has no set_output_delay -min (data_out[1]),refused an output without a minimum delay)
	$(call handoff_case,pins,pins,off_edge.csv,,1,signal pin data_out[0] lies on no edge,refused a pin on no edge)
	$(call handoff_case,gds,gds,netlist.v,,1,it does not begin with a GDS header record,refused a file that is no GDS)
	$(call handoff_case,verilog,verilog,no_instances.v,,1,module bragg has no instances,refused a netlist without instances)
	$(call handoff_case,empty,lef,empty.lef,,1,it is missing or empty,refused an empty view)
	$(call handoff_case,unread,scale,good.spef,$(HANDOFF_CASES)/absent.spef 1.0,2,cannot check,refused a nominal SPEF that cannot be read)
	$(call handoff_case,good_spef,spef,good.spef,,0,PASS spef good.spef: 7 nets,passed parasitics with an unloaded net alone missing)
	$(call handoff_case,good_sdc,sdc,good.sdc,,0,PASS sdc good.sdc,passed complete constraints)
	status=0; python3 $(CURDIR)/scripts/pin_order.py $(HANDOFF_CASES)/off_edge.def --out $(HANDOFF_WORK)/cases/off_edge.csv \
		> $(HANDOFF_WORK)/cases/pin_order.log 2>&1 || status=$$?; test $$status -eq 1
	grep -F "pin data_out[0] touches 0 edges" $(HANDOFF_WORK)/cases/pin_order.log
	@echo "test: the pin order refused a pin that touches no edge"

# Show the abstract's check refusing the built LEF with one pin cut out
handoff-test-views: $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
	mkdir -p $(HANDOFF_WORK)/cases
	awk '/^  PIN s_axis_tvalid$$/{skip=1} !skip{print} skip&&/^  END s_axis_tvalid$$/{skip=0}' $< > $(HANDOFF_WORK)/cases/cut_pin.lef
	test $$(grep -c '^  PIN ' $(HANDOFF_WORK)/cases/cut_pin.lef) -eq $$(( $$(grep -c '^  PIN ' $<) - 1 ))
	status=0; $(HANDOFF_CHECK) lef $(HANDOFF_WORK)/cases/cut_pin.lef $(HANDOFF_NETLIST) \
		> $(HANDOFF_WORK)/cases/cut_pin.log 2>&1 || status=$$?; test $$status -eq 1
	grep -F "ports has no LEF pin (s_axis_tvalid)" $(HANDOFF_WORK)/cases/cut_pin.log
	@echo "test: the abstract's check refused the built LEF without s_axis_tvalid"

# Reset paths through the clear arcs

RESET_ARCS_WORK     = $(CURDIR)/build/reset_arcs
RESET_ARCS_SCRIPT   = $(CURDIR)/scripts/reset_arcs.tcl
RESET_ARCS_THREADS ?= 4

# Inputs of one run
# A level is read from its netlist in sta, or from its DEF in openroad when
# RESET_ARCS_DEF is given. Without RESET_ARCS_SPEF the wires are left out.
RESET_ARCS_NAME    ?= $(TOP)
RESET_ARCS_TOP     ?= $(TOP)
RESET_ARCS_NETLIST ?= $(SYNTH_NETLIST)
RESET_ARCS_DEF     ?=
RESET_ARCS_LEFS    ?= $(LEFS)
RESET_ARCS_LIBS    ?= $(SLOW_LIBS)
RESET_ARCS_SDC     ?= constraints/func.sdc
RESET_ARCS_SPEF    ?=
RESET_ARCS_EXE      = $(if $(RESET_ARCS_DEF),openroad,sta)

.PHONY: reset-arcs b-reset-arcs g-reset-arcs reset-arcs-test

# Run the check on one level and print its lines
define reset_arcs_level
	@mkdir -p $(RESET_ARCS_WORK)
	@echo "reset arcs: $(RESET_ARCS_NAME) from $(or $(RESET_ARCS_DEF),$(RESET_ARCS_NETLIST)) with $(RESET_ARCS_SDC)"
	@status=0; RESET_ARCS_TOP=$(RESET_ARCS_TOP) RESET_ARCS_NETLIST="$(RESET_ARCS_NETLIST)" RESET_ARCS_DEF="$(RESET_ARCS_DEF)" \
		RESET_ARCS_LEFS="$(RESET_ARCS_LEFS)" RESET_ARCS_LIBS="$(RESET_ARCS_LIBS)" RESET_ARCS_SDC="$(RESET_ARCS_SDC)" \
		RESET_ARCS_SPEF="$(RESET_ARCS_SPEF)" RESET_ARCS_THREADS=$(RESET_ARCS_THREADS) \
		RESET_ARCS_REPORT=$(RESET_ARCS_WORK)/$(RESET_ARCS_NAME).rpt \
		$(RESET_ARCS_EXE) -no_init -exit $(RESET_ARCS_SCRIPT) > $(RESET_ARCS_WORK)/$(RESET_ARCS_NAME).log 2>&1 || status=$$?; \
		grep -E '^(reset arcs|Error)' $(RESET_ARCS_WORK)/$(RESET_ARCS_NAME).log; exit $$status
endef

# Top level, on its synthesized netlist unless told otherwise
reset-arcs:
	$(reset_arcs_level)

# Revision B on the updated kit
b-reset-arcs: RESET_ARCS_NAME    = bragg_b
b-reset-arcs: RESET_ARCS_NETLIST = $(B_NETLIST)
b-reset-arcs: RESET_ARCS_LEFS    = $(ECO_LEFS)
b-reset-arcs: RESET_ARCS_LIBS    = $(B_SLOW_LIBS)
b-reset-arcs: eco-cells
	$(reset_arcs_level)

# Revision G on the updated kit, at the period of revision D
g-reset-arcs: RESET_ARCS_NAME    = bragg_g
g-reset-arcs: RESET_ARCS_NETLIST = $(G_NETLIST)
g-reset-arcs: RESET_ARCS_LEFS    = $(G_CLOSE_LEFS)
g-reset-arcs: RESET_ARCS_LIBS    = $(G_SLOW_LIBS)
g-reset-arcs: RESET_ARCS_SDC     = constraints/revision_d/func.sdc
g-reset-arcs: eco-cells
	$(reset_arcs_level)

# Bad inputs
RESET_ARCS_CASES     = $(CURDIR)/tests/cases/reset_arcs_clear_to_port
RESET_ARCS_CELL_LIB  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESET_ARCS_SRAM_LIB  = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Run the check on one case: name, netlist, Liberty, expected exit status
define reset_arcs_case
	status=0; RESET_ARCS_TOP=reset_arcs_case RESET_ARCS_NETLIST=$(RESET_ARCS_CASES)/$(2) RESET_ARCS_LIBS="$(3)" \
		RESET_ARCS_SDC=$(RESET_ARCS_CASES)/case.sdc RESET_ARCS_REPORT=$(RESET_ARCS_WORK)/cases/$(1).rpt \
		sta -no_init -exit $(RESET_ARCS_SCRIPT) > $(RESET_ARCS_WORK)/cases/$(1).log 2>&1 || status=$$?; \
		grep -E '^(reset arcs|Error)' $(RESET_ARCS_WORK)/cases/$(1).log; test $$status -eq $(4)
endef

# Show the check refusing a port register cleared from rst_n, passing the
# same port loaded through an AND with rst_n, passing a cleared register whose
# port is its AND with the rst_n pin, refusing SRAM pins that end no timed
# path and refusing a netlist whose SRAM has no Liberty
reset-arcs-test:
	mkdir -p $(RESET_ARCS_WORK)/cases
	$(call reset_arcs_case,clear_to_port,clear_to_port.v,$(RESET_ARCS_CELL_LIB),1)
	grep -Eq "^reset arcs: output ports +1 +1 +-0\.[0-9]+ +1 +0 +FAIL" $(RESET_ARCS_WORK)/cases/clear_to_port.log
	grep -q "reset arcs: FAIL 1 output ports or macro input pins reached from rst_n fail" $(RESET_ARCS_WORK)/cases/clear_to_port.log
	@echo "test: the reset arc check refused the port register cleared from rst_n"
	$(call reset_arcs_case,tied_reset,tied_reset.v,$(RESET_ARCS_CELL_LIB),0)
	grep -q "reset arcs: pass" $(RESET_ARCS_WORK)/cases/tied_reset.log
	@echo "test: the reset arc check passed the port register loaded through an AND with rst_n"
	$(call reset_arcs_case,held_port,held_port.v,$(RESET_ARCS_CELL_LIB),0)
	grep -Eq "^reset arcs: ports held by rst_n +1 +1 +-0\.[0-9]+ +1 +0 +reported" $(RESET_ARCS_WORK)/cases/held_port.log
	@echo "test: the reset arc check took a cleared register behind an AND with the rst_n pin as held by the pin"
	$(call reset_arcs_case,clear_to_macro,clear_to_macro.v,$(RESET_ARCS_CELL_LIB) $(RESET_ARCS_SRAM_LIB),1)
	grep -q "reset arcs: FAIL 2 output ports or macro input pins reached from rst_n fail" $(RESET_ARCS_WORK)/cases/clear_to_macro.log
	@echo "test: the reset arc check refused the SRAM pins reached from rst_n without a timed path"
	$(call reset_arcs_case,unlinked_macro,clear_to_macro.v,$(RESET_ARCS_CELL_LIB),1)
	grep -q "reset arcs: FAIL clear_to_macro.v is not linked to timing for RM_IHPSG13_1P_256x32_c2_bm_bist" \
		$(RESET_ARCS_WORK)/cases/unlinked_macro.log
	@echo "test: the reset arc check refused the netlist whose SRAM has no Liberty"

test: reset-arcs-test

# Routed levels, from the final DEF and the slow corner's hand-off parasitics
RESET_ARCS_SLOW_SPEF = bragg_slow_1p08V_125C.spef
RESET_ARCS_ROUTED = reset-arcs-routed eco-reset-arcs-routed b-reset-arcs-routed c-reset-arcs-routed d-reset-arcs-routed \
	e-reset-arcs-routed f-reset-arcs-routed metal-reset-arcs-routed g-reset-arcs-routed

.PHONY: $(RESET_ARCS_ROUTED)

reset-arcs-routed: RESET_ARCS_NAME = bragg_routed
reset-arcs-routed: RESET_ARCS_DEF  = $(FLOW_FINAL)/bragg.def
reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_OUT)/$(RESET_ARCS_SLOW_SPEF)
reset-arcs-routed: RESET_ARCS_LEFS = $(HANDOFF_LEFS)
reset-arcs-routed: RESET_ARCS_LIBS = $(HANDOFF_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))

eco-reset-arcs-routed: RESET_ARCS_NAME = bragg_eco_routed
eco-reset-arcs-routed: RESET_ARCS_DEF  = $(ECO_FINAL)/bragg.def
eco-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_ECO_OUT)/$(RESET_ARCS_SLOW_SPEF)
eco-reset-arcs-routed: RESET_ARCS_LEFS = $(ECO_LEFS)
eco-reset-arcs-routed: RESET_ARCS_LIBS = $(ECO_SLOW_LIBS)

b-reset-arcs-routed: RESET_ARCS_NAME = bragg_b_routed
b-reset-arcs-routed: RESET_ARCS_DEF  = $(B_FLOW_FINAL)/bragg.def
b-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_B_OUT)/$(RESET_ARCS_SLOW_SPEF)
b-reset-arcs-routed: RESET_ARCS_LEFS = $(B_CLOSE_LEFS)
b-reset-arcs-routed: RESET_ARCS_LIBS = $(B_SLOW_LIBS)

c-reset-arcs-routed: RESET_ARCS_NAME = bragg_c_routed
c-reset-arcs-routed: RESET_ARCS_DEF  = $(C_FLOW_FINAL)/bragg.def
c-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_C_OUT)/$(RESET_ARCS_SLOW_SPEF)
c-reset-arcs-routed: RESET_ARCS_LEFS = $(C_CLOSE_LEFS)
c-reset-arcs-routed: RESET_ARCS_LIBS = $(C_SLOW_LIBS)

d-reset-arcs-routed: RESET_ARCS_NAME = bragg_d_routed
d-reset-arcs-routed: RESET_ARCS_DEF  = $(D_FLOW_FINAL)/bragg.def
d-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_D_OUT)/$(RESET_ARCS_SLOW_SPEF)
d-reset-arcs-routed: RESET_ARCS_LEFS = $(D_CLOSE_LEFS)
d-reset-arcs-routed: RESET_ARCS_LIBS = $(D_SLOW_LIBS)
d-reset-arcs-routed: RESET_ARCS_SDC  = constraints/revision_d/func.sdc

e-reset-arcs-routed: RESET_ARCS_NAME = bragg_e_routed
e-reset-arcs-routed: RESET_ARCS_DEF  = $(E_FLOW_FINAL)/bragg.def
e-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_E_OUT)/$(RESET_ARCS_SLOW_SPEF)
e-reset-arcs-routed: RESET_ARCS_LEFS = $(E_CLOSE_LEFS)
e-reset-arcs-routed: RESET_ARCS_LIBS = $(E_SLOW_LIBS)
e-reset-arcs-routed: RESET_ARCS_SDC  = constraints/revision_d/func.sdc

f-reset-arcs-routed: RESET_ARCS_NAME = bragg_f_routed
f-reset-arcs-routed: RESET_ARCS_DEF  = $(F_FLOW_FINAL)/bragg.def
f-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_F_OUT)/$(RESET_ARCS_SLOW_SPEF)
f-reset-arcs-routed: RESET_ARCS_LEFS = $(F_CLOSE_LEFS)
f-reset-arcs-routed: RESET_ARCS_LIBS = $(F_SLOW_LIBS)
f-reset-arcs-routed: RESET_ARCS_SDC  = constraints/revision_d/func.sdc

metal-reset-arcs-routed: RESET_ARCS_NAME = bragg_f_eco_routed
metal-reset-arcs-routed: RESET_ARCS_DEF  = $(BUILD)/bragg_f_eco/final/bragg.def
metal-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_METAL_OUT)/$(RESET_ARCS_SLOW_SPEF)
metal-reset-arcs-routed: RESET_ARCS_LEFS = $(F_CLOSE_LEFS)
metal-reset-arcs-routed: RESET_ARCS_LIBS = $(F_SLOW_LIBS)
metal-reset-arcs-routed: RESET_ARCS_SDC  = constraints/revision_d/func.sdc

g-reset-arcs-routed: RESET_ARCS_NAME = bragg_g_routed
g-reset-arcs-routed: RESET_ARCS_DEF  = $(G_FLOW_FINAL)/bragg.def
g-reset-arcs-routed: RESET_ARCS_SPEF = $(HANDOFF_G_OUT)/$(RESET_ARCS_SLOW_SPEF)
g-reset-arcs-routed: RESET_ARCS_LEFS = $(G_CLOSE_LEFS)
g-reset-arcs-routed: RESET_ARCS_LIBS = $(G_SLOW_LIBS)
g-reset-arcs-routed: RESET_ARCS_SDC  = constraints/revision_d/func.sdc

$(RESET_ARCS_ROUTED): eco-cells
	$(reset_arcs_level)

# Liberty revision what-if

# Database
# LIBERTY_NAME is the sign-off configuration of the database, whose run
# folder holds the parasitics and figures that the what-if starts from.
# LIBERTY_RULES serves liberty-extract alone.
LIBERTY_NAME     ?= bragg
LIBERTY_DEF_bragg     = $(CURDIR)/build/flow/final/bragg.def
LIBERTY_DEF_bragg_eco = $(CURDIR)/build/eco/final/bragg.def
LIBERTY_DEF      ?= $(LIBERTY_DEF_$(LIBERTY_NAME))
LIBERTY_SIGNED    = $(CURDIR)/build/signoff/$(LIBERTY_NAME)
LIBERTY_SIGNOFF  ?= $(LIBERTY_SIGNED)/report.json
LIBERTY_SPEF_SLOW ?= $(LIBERTY_SIGNED)/parasitics/slow_1p08V_125C.spef
LIBERTY_SPEF_FAST ?= $(LIBERTY_SIGNED)/parasitics/fast_1p32V_m40C.spef
LIBERTY_RULES_bragg = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LIBERTY_RULES    ?= $(or $(LIBERTY_RULES_$(LIBERTY_NAME)),$(CURDIR)/build/eco/kit/openrcx/IHP_rcx_patterns.rules)
LIBERTY_WORK     ?= $(CURDIR)/build/liberty
LIBERTY_OUT       = $(LIBERTY_WORK)/$(LIBERTY_NAME)

# Cell libraries by revision
# The frozen database is signed off with the platform's copy and the ECO
# database with the PDK's newer release. The base revision is the one that the
# database is signed off with, and the what-if times it with the other.
LIBERTY_BASE_bragg     = 0.1.3
LIBERTY_BASE_bragg_eco = 0.1.4
LIBERTY_BASE     ?= $(or $(LIBERTY_BASE_$(LIBERTY_NAME)),0.1.3)
LIBERTY_NEW      ?= $(if $(filter 0.1.3,$(LIBERTY_BASE)),0.1.4,0.1.3)
LIBERTY_CELLS_0.1.3 = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIBERTY_CELLS_0.1.4 = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Corners and modes
# Sign-off writes the slow and fast parasitics at 1.12 and 0.88 times the
# nominal capacitance. The SRAMs' fast view is characterized at -55 C.
LIBERTY_CORNERS   = slow_1p08V_125C fast_1p32V_m40C
LIBERTY_MODES     = func shift
LIBERTY_SRAM_slow_1p08V_125C = slow_1p08V_125C
LIBERTY_SRAM_fast_1p32V_m40C = fast_1p32V_m55C
LIBERTY_UNIT_slow_1p08V_125C = 1.12
LIBERTY_UNIT_fast_1p32V_m40C = 0.88
LIBERTY_SPEF_slow_1p08V_125C = $(LIBERTY_SPEF_SLOW)
LIBERTY_SPEF_fast_1p32V_m40C = $(LIBERTY_SPEF_FAST)
LIBERTY_SDC_func  ?= $(CURDIR)/constraints/func.sdc
LIBERTY_SDC_shift ?= $(CURDIR)/constraints/shift.sdc
LIBERTY_TOLERANCE ?= 0.005

liberty_libs = $(LIBERTY_CELLS_$(1))/sg13g2_stdcell_$(2).lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_$(LIBERTY_SRAM_$(2)).lib)

LIBERTY_RUNS = $(foreach revision,$(LIBERTY_BASE) $(LIBERTY_NEW),$(foreach mode,$(LIBERTY_MODES),\
	$(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_OUT)/$(revision)-$(mode)-$(corner).txt)))

.PHONY: liberty-whatif liberty-extract liberty-whatif-test

# Time one mode at one corner with one revision
# The stem is MODE-CORNER, and the third argument names the comparison. It
# sets both of its variables, because make passes a variable given on its
# command line to every run.
liberty_mode   = $(word 1,$(subst -, ,$(1)))
liberty_corner = $(word 2,$(subst -, ,$(1)))

define liberty_run
	@test -n "$(LIBERTY_DEF)" || { echo "liberty: FAIL LIBERTY_DEF is not set for $(LIBERTY_NAME)"; exit 1; }
	@test -f "$(LIBERTY_SPEF_$(call liberty_corner,$(2)))" \
		|| { echo "liberty: FAIL no parasitics $(LIBERTY_SPEF_$(call liberty_corner,$(2)))"; exit 1; }
	@mkdir -p $(LIBERTY_OUT)
	@echo "liberty: timing $(LIBERTY_NAME) $(2) with revision $(1)"
	@LIBERTY_MODE=$(call liberty_mode,$(2)) LIBERTY_CORNER=$(call liberty_corner,$(2)) \
		LIBERTY_PREFIX=$(LIBERTY_OUT)/$(1)-$(2) LIBERTY_REVISION=$(1) \
		LIBERTY_LIBS="$(call liberty_libs,$(1),$(call liberty_corner,$(2)))" LIBERTY_LEFS="$(ECO_LEFS)" \
		LIBERTY_DEF=$(LIBERTY_DEF) LIBERTY_SPEF=$(LIBERTY_SPEF_$(call liberty_corner,$(2))) \
		LIBERTY_CAP_UNIT=$(LIBERTY_UNIT_$(call liberty_corner,$(2))) LIBERTY_SDC=$(LIBERTY_SDC_$(call liberty_mode,$(2))) \
		LIBERTY_TOLERANCE=$(LIBERTY_TOLERANCE) $(3) \
		openroad -exit -no_init -threads 1 $(CURDIR)/eco/liberty_whatif.tcl > $(LIBERTY_OUT)/$(1)-$(2).log 2>&1; \
		status=$$?; grep '^liberty:' $(LIBERTY_OUT)/$(1)-$(2).log; \
		test $$status -eq 0 || { tail -5 $(LIBERTY_OUT)/$(1)-$(2).log; exit 1; }
endef

# Time with sign-off's Liberty, which must give sign-off's own figures
# A missing input is left to the run, which names it.
LIBERTY_INPUTS = $(wildcard $(LIBERTY_DEF) $(LIBERTY_SPEF_SLOW) $(LIBERTY_SPEF_FAST) $(LIBERTY_SIGNOFF))

$(LIBERTY_OUT)/$(LIBERTY_BASE)-%.txt: $(CURDIR)/eco/liberty_whatif.tcl $(LIBERTY_INPUTS)
	$(call liberty_run,$(LIBERTY_BASE),$*,LIBERTY_SIGNOFF=$(LIBERTY_SIGNOFF) LIBERTY_BASELINE=)

# Time with the newer Liberty and compare every endpoint with the above
$(LIBERTY_OUT)/$(LIBERTY_NEW)-%.txt: $(LIBERTY_OUT)/$(LIBERTY_BASE)-%.txt
	$(call liberty_run,$(LIBERTY_NEW),$*,LIBERTY_SIGNOFF= LIBERTY_BASELINE=$(LIBERTY_OUT)/$(LIBERTY_BASE)-$*)

# Run both revisions in both modes at both corners and list the figures
# Each run takes one thread, so make -j 4 runs four at once.
liberty-whatif: $(LIBERTY_RUNS)
	@printf '%-7s %-6s %-16s %9s %9s %9s %9s  %s\n' revision mode corner setup tns hold tns "worst setup endpoint" \
		> $(LIBERTY_OUT)/summary.txt
	@for run in $(LIBERTY_RUNS); do \
		set -- $$(basename $$run .txt | tr - ' '); \
		awk -v revision=$$1 -v mode=$$2 -v corner=$$3 '{value[$$1] = $$2} \
			END {printf "%-7s %-6s %-16s %9.4f %9.4f %9.4f %9.4f  %s\n", revision, mode, corner, \
			value["setup_wns"], value["setup_tns"], value["hold_wns"], value["hold_tns"], value["setup_to"]}' $$run; \
	done >> $(LIBERTY_OUT)/summary.txt
	@cat $(LIBERTY_OUT)/summary.txt

# Extract the database with its rules where sign-off has left no parasitics
# Run it, then pass the files that it names as LIBERTY_SPEF_SLOW and
# LIBERTY_SPEF_FAST.
liberty-extract: $(LIBERTY_OUT)/extracted/slow_1p08V_125C.spef $(LIBERTY_OUT)/extracted/fast_1p32V_m40C.spef
	@echo "liberty: LIBERTY_SPEF_SLOW=$(LIBERTY_OUT)/extracted/slow_1p08V_125C.spef LIBERTY_SPEF_FAST=$(LIBERTY_OUT)/extracted/fast_1p32V_m40C.spef"

$(LIBERTY_OUT)/extracted/nominal.spef: $(LIBERTY_DEF) $(LIBERTY_RULES) $(CURDIR)/flow/handoff_spef.tcl
	mkdir -p $(@D)
	HANDOFF_LEFS="$(ECO_LEFS)" HANDOFF_DEF=$(LIBERTY_DEF) HANDOFF_RULES=$(LIBERTY_RULES) HANDOFF_SPEF=$@.part \
		openroad -exit -no_init -threads 1 $(CURDIR)/flow/handoff_spef.tcl > $(@D)/nominal.log 2>&1 \
		|| { tail -20 $(@D)/nominal.log; exit 1; }
	mv $@.part $@

$(LIBERTY_OUT)/extracted/%.spef: $(LIBERTY_OUT)/extracted/nominal.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(LIBERTY_UNIT_$*) PF"; done = 1; next} {print}' $< > $@.part
	grep -qx '\*C_UNIT $(LIBERTY_UNIT_$*) PF' $@.part
	mv $@.part $@

# Show the what-if refusing a run that cannot be made
# Each case times func at the slow corner with sign-off's Liberty, with one
# input spoiled, and must stop with its message.
LIBERTY_CASES = $(LIBERTY_WORK)/cases
LIBERTY_CASE_SIGNOFF ?= $(CURDIR)/build/signoff/$(if $(filter bragg_eco,$(LIBERTY_NAME)),bragg,bragg_eco)/report.json
liberty_comma := ,
LIBERTY_CASE  = $(MAKE) --no-print-directory -f $(CURDIR)/eco/eco.mk -f $(CURDIR)/eco/liberty.mk \
	LIBERTY_WORK=$(LIBERTY_CASES) LIBERTY_NAME=$(LIBERTY_NAME) LIBERTY_DEF=$(LIBERTY_DEF) \
	$(LIBERTY_CASES)/$(LIBERTY_NAME)/$(LIBERTY_BASE)-func-slow_1p08V_125C.txt

define liberty_case
	rm -rf $(LIBERTY_CASES)/$(LIBERTY_NAME)
	status=0; $(LIBERTY_CASE) $(1) > $(LIBERTY_CASES)/$(2).log 2>&1 || status=$$?; test $$status -ne 0
	grep -F "$(3)" $(LIBERTY_CASES)/$(2).log
	@echo "test: the Liberty what-if refused $(4)"
endef

liberty-whatif-test:
	mkdir -p $(LIBERTY_CASES)/cells
	head -c 200000 $(LIBERTY_CELLS_$(LIBERTY_BASE))/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(LIBERTY_CASES)/cells/sg13g2_stdcell_slow_1p08V_125C.lib
	printf 'set_load 0.010 [all_outputs]\n' > $(LIBERTY_CASES)/unclocked.sdc
	$(call liberty_case,LIBERTY_SPEF_SLOW=$(LIBERTY_CASES)/absent.spef,spef_missing,liberty: FAIL no parasitics,a missing SPEF)
	$(call liberty_case,LIBERTY_SPEF_SLOW=$(LIBERTY_SPEF_FAST),spef_corner,not the corner's 1.12 pF,the fast corner's SPEF at the slow corner)
	$(call liberty_case,LIBERTY_CELLS_$(LIBERTY_BASE)=$(LIBERTY_CELLS_$(LIBERTY_NEW)),cells_revision,is revision $(LIBERTY_NEW)$(liberty_comma) not $(LIBERTY_BASE),cells of the other revision)
	$(call liberty_case,LIBERTY_CELLS_$(LIBERTY_BASE)=$(LIBERTY_CASES)/cells,cells_unread,liberty: FAIL cannot read,a cut-off Liberty)
	$(call liberty_case,LIBERTY_SIGNOFF=$(LIBERTY_CASES)/absent.json,signoff_missing,cannot be read,a run without sign-off's figures)
	$(call liberty_case,LIBERTY_SIGNOFF=$(LIBERTY_CASE_SIGNOFF),signoff_apart,figures differ from sign-off's,another database's sign-off figures)
	$(call liberty_case,LIBERTY_SDC_func=$(LIBERTY_CASES)/unclocked.sdc,no_paths,liberty: FAIL no finite setup slack,constraints without a clock)

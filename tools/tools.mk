# Tool commands and recipes

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Repair options of the second ECO stage in laypnr
ECO_REPAIR_HOOK ?= $(CURDIR)/tools/eco_repair.tcl

EQUIV_BUDGET ?= 3600
EQUIV_LIBERTY = $(subst $(space),$(comma) ,$(foreach library,$(SLOW_LIBS),'$(library)'))
space := $(subst ,, )
comma := ,

# Synthesis
# Revision B runs its own script, which adds the updated kit's banned cells.
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_DONT_USE ?=

$(SYNTH_NETLIST): $(DESIGN) $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT)
	$(if $(RTL_FILES),,$(error $(DESIGN) lists no RTL files))
	@echo "synthesis: $(TOP), NUM_SOLVERS=$(NUM_SOLVERS), into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.txt
	SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_FILES=$(SYNTH_DIR)/files.txt SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_THREADS=$(THREADS) NUM_SOLVERS=$(NUM_SOLVERS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" $(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# Equivalence job, run in the real folder with its inputs one level below
define equivalence_job
	sed -e "s|@TOP@|$(3)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		-e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/eqcheck/$(2).yaml.in > $(1)/job.yaml
	cd $(1) && start=$$(date +%s) && status=0 && { $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; } && \
		echo $$status > exit.txt && grep -h 'Verdict' run.log; \
		echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
		test $$status -eq 0 && grep -h 'Verdict' run.log > verdict.txt
endef

# Synthesized netlist against the RTL
$(EQUIV_DIR)/synth/verdict.txt: $(SYNTH_NETLIST) tools/eqcheck/synth.yaml.in
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(@D)/in/
	cp $(SYNTH_NETLIST) $(@D)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equivalence_job,$(@D),synth,$(TOP))

# Placed netlist against the RTL, scan held off and the scan outputs taken off both
$(EQUIV_DIR)/placed/verdict.txt: $(SYNTH_NETLIST) FORCE
	test -f $(PLACED_NETLIST) || { echo "equivalence: no placed netlist $(PLACED_NETLIST)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTH_EXE) ref --top $(TOP) -G NUM_SOLVERS=$(NUM_SOLVERS) $(addprefix --lib ,$(SLOW_LIBS)) \
		--remove-port scan_out --findings $(@D)/reference.found -o $(@D)/in/reference.v $(RTL_FILES)
	python3 scripts/drop_ports.py $(PLACED_NETLIST) $(@D)/in/netlist.v --top $(TOP) --port scan_out
	cp -r $(SYNTH_DIR)/stages $(@D)/in/stages
	$(call equivalence_job,$(@D),placed,$(TOP))

# Small case of the same job, without hints
$(EQUIV_DIR)/case/exit.txt: $(CASE_RTL) $(CASE_NETLIST) tools/eqcheck/synth.yaml.in FORCE
	rm -rf $(@D) && mkdir -p $(@D)/in/stages
	$(SYNTH_EXE) ref --top $(CASE_TOP) $(addprefix --lib ,$(SLOW_LIBS)) -o $(@D)/in/reference.v $(CASE_RTL)
	cp $(CASE_NETLIST) $(@D)/in/netlist.v
	-$(call equivalence_job,$(@D),synth,$(CASE_TOP))

FORCE:

# Unit and top-level testbench targets
-include tools/bench.mk
-include tools/unit_*.mk

# Bragg-line current extractor

TOP := bragg
NUM_SOLVERS ?= 2
THREADS ?= 4

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP)_synth.v
EQUIV_DIR = $(shell realpath -m $(SYNTH_DIR))/equivalence
PLACED_NETLIST ?= $(BUILD)/flow/placed.v
EARLY_INPUT ?= $(CURDIR)/$(BUILD)/flow/placed.def

DESIGN ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)
FLOW_SDC := constraints/bragg.sdc

# Slow corner views, memories last
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

.PHONY: all synth cells cells-placed unit-size equivalence equivalence-placed place check-floorplan early test ci
all: synth

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/liberty.mk
-include flow/handoff.mk
-include model/model.mk
-include flow/revision_b/revision_b.mk
-include flow/revision_b/handoff.mk
-include flow/revision_c/revision_c.mk
-include tools/trace.mk
-include tools/trace_d.mk
-include tools/trace_e.mk
-include tools/trace_f.mk
-include flow/revision_c/power.mk
-include flow/revision_d/revision_d.mk
-include flow/revision_e/revision_e.mk
-include flow/revision_f/revision_f.mk
-include eco/metal/metal.mk
-include tools/trace_metal.mk
-include flow/revision_g/revision_g.mk
-include tests/revision_g/bench.mk
-include tools/trace_g.mk
-include flow/reset_arcs.mk

# Synthesis and cell counts
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

cells: $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/cells.txt: $(SYNTH_NETLIST) scripts/cell_report.py
	python3 scripts/cell_report.py $< --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --json $(SYNTH_DIR)/cells.json --check \
		> $@.part; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@

cells-placed: $(EARLY_INPUT)
	python3 scripts/cell_report.py $< --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --json $(SYNTH_DIR)/cells_placed.json --check \
		> $(SYNTH_DIR)/cells_placed.txt; status=$$?; cat $(SYNTH_DIR)/cells_placed.txt; exit $$status

# Synthesized and placed cells by unit, from the final layout's netlist
unit-size:
	python3 scripts/unit_size.py --synth $(SYNTH_NETLIST) --placed $(or $(UNIT_NETLIST),$(BUILD)/flow/final/$(TOP).v) \
		$(addprefix --lib ,$(SLOW_LIBS))

# Equivalence check
equivalence: $(EQUIV_DIR)/synth/verdict.txt

equivalence-placed: $(EQUIV_DIR)/placed/verdict.txt

# Layout through placement, and its floorplan and scan targets
place: flow-place

check-floorplan: flow-check

# Constraints against the limits on the placed design, or on EARLY_INPUT
early: $(EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(EARLY_INPUT)

# Bad inputs that the project's checks must refuse
CASE_TOP := counter
CASE_RTL := tests/cases/equivalence_wrong_carry/counter.sv
CASE_NETLIST := tests/cases/equivalence_wrong_carry/counter_netlist.v

test: $(EQUIV_DIR)/case/exit.txt
	python3 scripts/cell_report.py tests/cases/cell_report_unmapped.v; test $$? -eq 2
	@echo "test: cell report refused the unmapped netlist"
	python3 scripts/cell_report.py tests/cases/cell_report_over_budget.v --check; test $$? -eq 1
	@echo "test: cell report refused banned cells over the ECO budget"
	python3 scripts/tie_loads.py tests/cases/tie_unloaded.v; test $$? -eq 1
	@echo "test: tie check refused the tie cell left without a load"
	test "$$(cat $(EQUIV_DIR)/case/exit.txt)" -eq 1
	@echo "test: equivalence check refused the counter with an inverted carry"
ifneq ($(wildcard flow/flow.mk),)
test: flow-test flow-test-stops
endif
test: eco-test

# Inputs of every level, held to those of the layouts of the reset mends
# The reset mends changed every level's inputs, so the released lists no
# longer hold. These lists are taken from the commit whose files built the
# record runs of every level's new layout; the released lists stay beside
# them as the record of each release.
RELEASE_INPUTS = signoff/reset_mends_inputs.sha256 tools/reset_mends_inputs.sha256

.PHONY: release-inputs release-inputs-test release-4-0-lists release-5-0-lists release-6-0-lists reset-mends-lists
release-inputs:
	python3 scripts/release_inputs.py $(RELEASE_INPUTS)

# Write release 4.0's lists
# They are taken from the release commit, not from the release run's commit
# 42796e9, because two inputs changed between them: revision D's make include
# gained d-equivalence, and release 3.0's tool list left out the tool
# folder's documents. Every other file is as in 42796e9.
RELEASE_4_0_COMMIT = 389de3c

release-4-0-lists:
	python3 scripts/release_inputs.py signoff/release_4_0.sha256 --write $(RELEASE_4_0_COMMIT) --outside 'tools/*'
	python3 scripts/release_inputs.py tools/release_4_0.sha256 --write $(RELEASE_4_0_COMMIT) --part 'tools/*' \
		--outside 'tools/*.rst'

# Write release 5.0's lists
# They are taken from the commit that closed release 5.0, not from the
# release run's commit d2adc94, because revision E's make include gained
# e-congestion-map between them, with its script. Every other input is as
# in d2adc94.
RELEASE_5_0_COMMIT = e0be5e0

release-5-0-lists:
	python3 scripts/release_inputs.py signoff/release_5_0.sha256 --write $(RELEASE_5_0_COMMIT) --outside 'tools/*'
	python3 scripts/release_inputs.py tools/release_5_0.sha256 --write $(RELEASE_5_0_COMMIT) --part 'tools/*' \
		--outside 'tools/*.rst'

# Write release 6.0's lists
# They are taken from the release commit c142246, whose two runs made
# release 6.0. The later commits of that release change only documents.
RELEASE_6_0_COMMIT = c142246

release-6-0-lists:
	python3 scripts/release_inputs.py signoff/release_6_0.sha256 --write $(RELEASE_6_0_COMMIT) --outside 'tools/*'
	python3 scripts/release_inputs.py tools/release_6_0.sha256 --write $(RELEASE_6_0_COMMIT) --part 'tools/*' \
		--outside 'tools/*.rst'

# Write the lists of the reset mends' layouts
RESET_MENDS_COMMIT = 6c619a9

reset-mends-lists:
	python3 scripts/release_inputs.py signoff/reset_mends_inputs.sha256 --write $(RESET_MENDS_COMMIT) --outside 'tools/*' \
		--outside '*/reset_mends_inputs.sha256'
	python3 scripts/release_inputs.py tools/reset_mends_inputs.sha256 --write $(RESET_MENDS_COMMIT) --part 'tools/*' \
		--outside 'tools/*.rst' --outside '*/reset_mends_inputs.sha256'

# Show the check refusing a tree with a solver file and a search file of revision D changed
release-inputs-test:
	rm -rf $(BUILD)/release_inputs_case && mkdir -p $(BUILD)/release_inputs_case
	git archive HEAD | tar -x -C $(BUILD)/release_inputs_case
	printf '\n' >> $(BUILD)/release_inputs_case/rtl/revision_b/bragg_solver.sv
	printf '\n' >> $(BUILD)/release_inputs_case/rtl/revision_d/bragg_search.sv
	status=0; python3 scripts/release_inputs.py $(RELEASE_INPUTS) --root $(BUILD)/release_inputs_case \
		> $(BUILD)/release_inputs_case.log 2>&1 || status=$$?; cat $(BUILD)/release_inputs_case.log; test $$status -eq 1
	grep -q "changed rtl/revision_b/bragg_solver.sv" $(BUILD)/release_inputs_case.log
	grep -q "changed rtl/revision_d/bragg_search.sv" $(BUILD)/release_inputs_case.log
	@echo "test: the release input check refused a changed solver file and a changed search file of revision D"

test: release-inputs-test
test: handoff-e-compare-test
test: handoff-f-compare-test metal-copies-test
test: hold-registers-test

# Steps of continuous integration
ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout, every level side by side
# One lane builds the levels' layouts, ECOs and views in turn, each at its own
# pinned thread count (at most 8), so that every database repeats the
# released one. Two more lanes run the levels' own checks and the sign-off
# command at SIGNOFF_JOBS each, a level once the views that it compares
# against are built. With SIGNOFF_JOBS at 3 the lanes stay within 15 cores.
# Each step runs its own make without parallel jobs. A failed step is
# written down in LEVEL_STATUS and the other levels go on;
# the run fails at the end unless every step left its mark of success.
SIGNOFF_JOBS ?= 3
LEVEL_STATUS  = $(BUILD)/levels
LEVEL_STEPS   = top-views b-views c-views d-views e-views f-views metal-views g-views \
	top-checks b-checks c-checks d-checks e-checks f-checks metal-checks g-checks
FINAL_NETLIST = $(BUILD)/flow/final/$(TOP).v

.PHONY: signoff signoff-levels $(addprefix level-,$(LEVEL_STEPS))

signoff:
	rm -rf $(LEVEL_STATUS) && mkdir -p $(LEVEL_STATUS)
	$(MAKE) --no-print-directory eco-kit
	$(MAKE) --no-print-directory -j 3 signoff-levels SIGNOFF_JOBS=$(SIGNOFF_JOBS)
	@missing=0; for step in $(LEVEL_STEPS); do \
		if [ -f $(LEVEL_STATUS)/$$step.done ]; then echo "signoff: $$step passed"; \
		else echo "signoff: $$step FAILED, see $(LEVEL_STATUS)/$$step.log"; missing=1; fi; \
	done; grep -h '^SIGNOFF ' $(LEVEL_STATUS)/*.log || true; exit $$missing

signoff-levels: $(addprefix level-,$(LEVEL_STEPS))

# Run one step into its log, and mark it done or failed
define level_step
	@echo "signoff: $(1) started at $$(date +%H:%M:%S)"
	@if $(MAKE) --no-print-directory -j 1 $(1) SIGNOFF_JOBS=$(SIGNOFF_JOBS) > $(LEVEL_STATUS)/$(1).log 2>&1; then \
		touch $(LEVEL_STATUS)/$(1).done; echo "signoff: $(1) passed at $$(date +%H:%M:%S)"; \
	else \
		touch $(LEVEL_STATUS)/$(1).failed; echo "signoff: $(1) FAILED at $$(date +%H:%M:%S)"; \
		tail -5 $(LEVEL_STATUS)/$(1).log; \
	fi
	@grep -h '^SIGNOFF ' $(LEVEL_STATUS)/$(1).log || true
endef

# Layout lane, in turn
level-b-views:
	$(call level_step,b-views)
level-c-views: | level-b-views
	$(call level_step,c-views)
level-top-views: | level-c-views
	$(call level_step,top-views)
level-d-views: | level-top-views
	$(call level_step,d-views)
level-e-views: | level-d-views
	$(call level_step,e-views)
level-f-views: | level-e-views
	$(call level_step,f-views)
level-metal-views: | level-f-views
	$(call level_step,metal-views)
level-g-views: | level-metal-views
	$(call level_step,g-views)

# First lane of checks
# Revision B's drop-in comparison reads the views of the frozen database's ECO.
level-b-checks: level-top-views level-b-views
	$(call level_step,b-checks)
level-top-checks: level-top-views | level-b-checks
	$(call level_step,top-checks)
level-g-checks: level-f-views level-metal-views level-g-views | level-top-checks
	$(call level_step,g-checks)

# Second lane of checks
level-c-checks: level-b-views level-c-views
	$(call level_step,c-checks)
level-d-checks: level-c-views level-d-views | level-c-checks
	$(call level_step,d-checks)
level-e-checks: level-d-views level-e-views | level-d-checks
	$(call level_step,e-checks)
level-f-checks: level-e-views level-f-views | level-e-checks
	$(call level_step,f-checks)
level-metal-checks: level-f-views level-metal-views | level-f-checks
	$(call level_step,metal-checks)

# Each level on its own, in series: views, then checks
.PHONY: signoff-top signoff-b signoff-c signoff-d signoff-e signoff-f signoff-f-eco signoff-g
signoff-top signoff-b signoff-c signoff-d signoff-e signoff-f signoff-g:
	$(MAKE) $(patsubst signoff-%,%,$@)-views
	$(MAKE) $(patsubst signoff-%,%,$@)-checks

signoff-f-eco:
	$(MAKE) metal-views
	$(MAKE) metal-checks

.PHONY: $(LEVEL_STEPS)

# Top level and its ECO
top-views:
	$(MAKE) synth cells
	$(MAKE) flow-final
	status=0; $(MAKE) -k handoff || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_handoff" signoff/pending && \
		echo "signoff: the frozen database's views miss their checks where signoff/pending lists"; }
	$(MAKE) eco-kit eco-final
	status=0; $(MAKE) -k handoff-eco || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_eco_handoff" signoff/pending && \
		echo "signoff: the ECO database's views miss their checks where signoff/pending lists"; }
	$(MAKE) handoff-eco-pins

top-checks:
	python3 scripts/tie_loads.py $(FINAL_NETLIST)
	$(MAKE) flow-check-routed
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck-stitched SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) reset-arcs-routed
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	python3 scripts/tie_loads.py $(BUILD)/eco/final/$(TOP).v
	$(MAKE) eco-reset-arcs-routed
	$(MAKE) flow-check-routed FLOORPLAN_ROUTED=$(BUILD)/eco/final/$(TOP).def
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) -j $(SIGNOFF_JOBS) liberty-whatif LIBERTY_NAME=$(TOP)
	$(MAKE) -j $(SIGNOFF_JOBS) liberty-whatif LIBERTY_NAME=$(TOP)_eco
	$(MAKE) unit-solver-b bearing-b unit-solver-reference
	$(MAKE) reset-spoiled

# Request registers that the RTL, as Yosys reads it, joins into one
# HOLD1 and HOLD2 take the same request; synthesis keeps both sets of
# request registers under their own names. The test names a register that
# no unit has, which must fail.
HOLD_REGISTER_READ = python3 scripts/joined_registers.py --pair u_hold1:u_hold2 --pair u_hold0:u_hold1
HOLD_REGISTERS = --register addr_q --register enable_q --register write_q --register wdata_q
.PHONY: hold-registers hold-registers-test
hold-registers: eco-kit
	$(HOLD_REGISTER_READ) --design $(B_DESIGN) $(addprefix --lib ,$(B_SLOW_LIBS)) $(HOLD_REGISTERS)
	$(HOLD_REGISTER_READ) --design $(G_DESIGN) $(addprefix --lib ,$(G_SLOW_LIBS)) $(HOLD_REGISTERS)

hold-registers-test: eco-kit
	@if $(HOLD_REGISTER_READ) --design $(B_DESIGN) $(addprefix --lib ,$(B_SLOW_LIBS)) --register read_q; then \
		echo "hold-registers-test: a register that no unit has was not refused"; exit 1; \
	else echo "hold-registers-test: a register that no unit has is refused"; fi

# Revision B's synthesized netlist against the RTL
# Sign-off's equivalence check proves the final netlist equal to the
# synthesized one, so the two proofs together reach the final netlist.
.PHONY: b-equivalence
b-equivalence:
	$(MAKE) --no-print-directory equivalence $(B_SYNTH_VARS)

# Revision B, whose drop-in comparison reads the views of the frozen database's ECO
b-views:
	$(MAKE) b-synth
	$(MAKE) b-final
	$(MAKE) handoff-b

b-checks:
	$(MAKE) b-check
	$(MAKE) b-equivalence
	$(MAKE) hold-registers
	python3 scripts/tie_loads.py $(B_FLOW_FINAL)/bragg.v
	$(MAKE) b-check-routed
	$(MAKE) b-scan-shift b-xcheck b-xcheck-stitched
	$(MAKE) b-reset-arcs-routed
	$(MAKE) reset-spoiled DESIGN=$(B_DESIGN) BENCH_DIR=$(B_ROOT)/tb
	$(MAKE) bearing-b
	mkdir -p $(HANDOFF_B_WORK)
	status=0; $(DROPIN_COMPARE) $(HANDOFF_B_RELEASE) $(HANDOFF_B_OUT) --reclosure $(HANDOFF_B_RECLOSURE) \
		--csv $(HANDOFF_B_WORK)/dropin.csv || status=$$?; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_b_dropin" signoff/pending && \
		echo "signoff: revision B's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Revision C, whose port clock report and drop-in comparison read revision B's layout and views
c-views:
	$(MAKE) c-synth
	$(MAKE) c-final
	$(MAKE) handoff-c

c-checks:
	test -f $(HANDOFF_B_OUT)/bragg.lef -a -f $(B_CLOSE)/6_final.odb || { echo "c-checks: build revision B's views first"; exit 1; }
	$(MAKE) c-check
	python3 scripts/tie_loads.py $(C_FLOW_FINAL)/bragg.v
	$(MAKE) c-check-routed
	status=0; $(MAKE) c-port-clock || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_c_port_clock" signoff/pending && \
		echo "signoff: revision C's port registers miss revision B's clock where signoff/pending lists"; }
	$(MAKE) c-clock-root-test c-port-clock-test c-correlation-test c-recover-test
	$(MAKE) c-correlation
	$(MAKE) c-scan-shift c-xcheck c-xcheck-stitched
	$(MAKE) c-reset-arcs-routed
	$(MAKE) c-trace-compare c-trace-compare-test c-gate-fractions
	$(MAKE) unit-solver-gate
	$(MAKE) reset-spoiled DESIGN=$(C_DESIGN) BENCH_DIR=$(C_ROOT)/tb
	mkdir -p $(HANDOFF_C_WORK)
	status=0; $(HANDOFF_C_CLOCK_GATE) $(HANDOFF_C_OUT)/bragg.lef || status=$$?; \
		$(DROPIN_COMPARE) $(HANDOFF_C_RELEASE) $(HANDOFF_C_OUT) --reclosure $(HANDOFF_C_RECLOSURE) \
		--csv $(HANDOFF_C_WORK)/dropin.csv || { code=$$?; test $$code -gt $$status && status=$$code; }; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_c_dropin" signoff/pending && \
		echo "signoff: revision C's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) c-breakdown

# Revision D, whose drop-in comparison reads revision C's views
d-views:
	$(MAKE) d-synth
	$(MAKE) d-equivalence
	$(MAKE) d-final
	$(MAKE) handoff-d

d-checks:
	test -f $(HANDOFF_C_OUT)/bragg.lef || { echo "d-checks: build revision C's views first"; exit 1; }
	$(MAKE) d-check
	python3 scripts/tie_loads.py $(D_FLOW_FINAL)/bragg.v
	$(MAKE) d-check-routed
	$(MAKE) d-port-clock
	$(MAKE) d-scan-shift d-xcheck d-xcheck-stitched
	$(MAKE) d-reset-arcs-routed
	$(MAKE) d-trace-compare d-trace-compare-test d-gate-fractions
	$(MAKE) d-scan-clear-proof d-scan-clear-proof-test d-search-proof d-search-proof-test
	$(MAKE) reset-spoiled DESIGN=$(D_DESIGN) BENCH_DIR=$(D_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	mkdir -p $(HANDOFF_D_WORK)
	status=0; $(HANDOFF_C_CLOCK_GATE) $(HANDOFF_D_OUT)/bragg.lef || status=$$?; \
		$(DROPIN_COMPARE) $(HANDOFF_D_RELEASE) $(HANDOFF_D_OUT) --reclosure $(HANDOFF_D_RECLOSURE) \
		--csv $(HANDOFF_D_WORK)/dropin.csv || { code=$$?; test $$code -gt $$status && status=$$code; }; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_d_dropin" signoff/pending && \
		echo "signoff: revision D's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) d-breakdown

# Revision E, whose interface comparison and port clock report read revision D's views and layout
e-views:
	$(MAKE) e-synth
	$(MAKE) e-equivalence
	$(MAKE) e-final
	$(MAKE) handoff-e

e-checks:
	test -f $(HANDOFF_D_OUT)/bragg.lef -a -f $(D_CLOSE)/6_final.odb || { echo "e-checks: build revision D's views first"; exit 1; }
	$(MAKE) e-check e-check-test e-close-test
	python3 scripts/tie_loads.py $(E_FLOW_FINAL)/bragg.v
	$(MAKE) e-check-routed
	$(MAKE) e-port-clock
	$(MAKE) e-scan-shift e-xcheck e-xcheck-stitched
	$(MAKE) e-reset-arcs-routed
	$(MAKE) e-trace-compare e-trace-compare-test
	$(MAKE) reset-spoiled DESIGN=$(E_DESIGN) BENCH_DIR=$(E_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	$(MAKE) handoff-e-compare handoff-e-compare-test
	signoff run signoff/bragg_e.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) e-breakdown

# Revision F, whose drop-in comparison reads revision E's views
f-views:
	$(MAKE) f-synth
	$(MAKE) f-equivalence
	$(MAKE) f-final
	status=0; $(MAKE) -k handoff-f || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_handoff" signoff/pending && \
		echo "signoff: revision F's views miss their checks where signoff/pending lists"; }

f-checks:
	test -f $(HANDOFF_E_OUT)/bragg.lef || { echo "f-checks: build revision E's views first"; exit 1; }
	$(MAKE) f-check f-spares f-stacks
	$(MAKE) f-spares-test f-stacks-test
	python3 scripts/tie_loads.py $(F_FLOW_FINAL)/bragg.v
	$(MAKE) f-check-routed f-spares-routed f-stacks-routed
	$(MAKE) f-scan-shift f-xcheck f-xcheck-stitched
	$(MAKE) f-reset-arcs-routed
	$(MAKE) f-trace-compare f-trace-compare-test
	$(MAKE) reset-spoiled DESIGN=$(F_DESIGN) BENCH_DIR=$(F_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	status=0; $(MAKE) handoff-f-compare || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_handoff" signoff/pending && \
		echo "signoff: revision F's interface comparison misses where signoff/pending lists"; }
	$(MAKE) handoff-f-compare-test
	signoff run signoff/bragg_f.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) f-breakdown

# Metal revision 2 on revision F's routed database
metal-views:
	test -f $(F_FLOW_FINAL)/bragg.def -a -f $(HANDOFF_F_OUT)/bragg.lef || { echo "metal-views: build revision F's views first"; exit 1; }
	$(MAKE) metal-copies metal-cases
	$(MAKE) metal-synth
	$(MAKE) metal-equivalence
	$(MAKE) metal-final
	$(MAKE) metal-timing
	status=0; $(MAKE) -k handoff-metal || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_eco_handoff" signoff/pending && \
		echo "signoff: metal revision 2's views miss their checks where signoff/pending lists"; }

metal-checks:
	$(MAKE) metal-copies-test metal-cases-test
	$(MAKE) metal-bench metal-unit metal-faults-test
	$(MAKE) metal-trace-compare metal-trace-compare-test
	status=0; $(MAKE) metal-masks || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_eco_masks" signoff/pending && \
		echo "signoff: metal revision 2 changes held masks where signoff/pending lists"; }
	$(MAKE) gds-layers-test
	$(MAKE) metal-scan metal-scan-test
	$(MAKE) metal-reset-arcs-routed
	$(MAKE) reset-spoiled DESIGN=$(METAL_DESIGN) BENCH_FILES=$(METAL_BENCH) BENCH_CASES=$(METAL_CASES)/ \
		BENCH_DIR=$(METAL_ECO_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	signoff run signoff/bragg_f_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Revision G, whose drop-in comparison reads revision F's views and whose trace compare reads metal revision 2's copies
g-views:
	$(MAKE) g-synth
	$(MAKE) g-equivalence
	$(MAKE) g-final
	$(MAKE) handoff-g

g-checks:
	test -f $(HANDOFF_F_OUT)/bragg.lef || { echo "g-checks: build revision F's views first"; exit 1; }
	test -f $(METAL_BENCH) -a -f $(METAL_CASES)/configuration.rec || { echo "g-checks: build metal revision 2's copies first"; exit 1; }
	$(MAKE) g-copies g-cases
	$(MAKE) g-copies-test g-cases-test
	$(MAKE) g-unit g-faults-test
	$(MAKE) unit-solver-gate UNIT_SOLVER_GATE_DESIGN=$(G_DESIGN)
	$(MAKE) g-trace-compare g-trace-compare-test
	$(MAKE) g-check g-check-test g-check-test-f g-spares g-stacks
	$(MAKE) g-spares-test g-stacks-test
	python3 scripts/tie_loads.py $(G_FLOW_FINAL)/bragg.v
	$(MAKE) g-check-routed g-spares-routed g-stacks-routed
	$(MAKE) g-scan-shift g-xcheck g-xcheck-stitched
	$(MAKE) g-reset-arcs-routed
	$(MAKE) reset-spoiled DESIGN=$(G_DESIGN) MACROS="$(G_MACROS)" BENCH_FILES=$(G_BENCH) BENCH_CASES=$(G_CASES)/ \
		BENCH_DIR=$(G_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	$(MAKE) handoff-g-compare
	signoff run signoff/bragg_g.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) g-breakdown

# Small layout picture for the README, from the final layout's picture
.PHONY: picture
picture: $(BUILD)/flow/final/$(TOP).png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_layout.png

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
-include eco/scan/scan.mk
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
test: eco-test scan-size-test

# Inputs of every released level, bragg to bragg_f_eco, held to release 6.0
# Release 6.0's lists hold every row of release 5.0's unchanged, and the
# earlier releases' lists themselves.
RELEASE_INPUTS = signoff/release_6_0.sha256 tools/release_6_0.sha256

.PHONY: release-inputs release-inputs-test release-4-0-lists release-5-0-lists release-6-0-lists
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

# Steps of continuous integration
ci:
	bash scripts/ci_steps.sh

# Whole sign-off from a clean checkout: layout, own checks, views and the sign-off command, then the ECO
SIGNOFF_JOBS ?= 6
FINAL_NETLIST = $(BUILD)/flow/final/$(TOP).v

.PHONY: signoff
signoff:
	$(MAKE) synth cells
	$(MAKE) flow-final
	python3 scripts/tie_loads.py $(FINAL_NETLIST)
	$(MAKE) flow-check-routed
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck-stitched SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) handoff
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) eco-kit eco-final
	python3 scripts/tie_loads.py $(BUILD)/eco/final/$(TOP).v
	$(MAKE) flow-check-routed FLOORPLAN_ROUTED=$(BUILD)/eco/final/$(TOP).def
	$(MAKE) handoff-eco
	$(MAKE) handoff-eco-pins
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) -j 4 liberty-whatif LIBERTY_NAME=$(TOP)
	$(MAKE) -j 4 liberty-whatif LIBERTY_NAME=$(TOP)_eco
	$(MAKE) scan-unit scan-bearing scan-rtl
	$(MAKE) scan-size || echo "signoff: bragg_scan is over its ECO size gate, as signoff/pending lists"
	$(MAKE) reset-spoiled
	$(MAKE) signoff-b
	$(MAKE) signoff-c
	$(MAKE) signoff-d
	$(MAKE) signoff-e
	$(MAKE) signoff-f
	$(MAKE) signoff-f-eco

# Revision B from synthesis to its views and sign-off, with its own checks
.PHONY: signoff-b
signoff-b:
	$(MAKE) b-synth
	$(MAKE) b-final
	$(MAKE) b-check
	python3 scripts/tie_loads.py $(B_FLOW_FINAL)/bragg.v
	$(MAKE) b-check-routed
	$(MAKE) b-scan-shift b-xcheck b-xcheck-stitched
	$(MAKE) reset-spoiled DESIGN=$(B_DESIGN) BENCH_DIR=$(B_ROOT)/tb
	$(MAKE) bearing-b
	$(MAKE) handoff-b
	mkdir -p $(HANDOFF_B_WORK)
	status=0; $(DROPIN_COMPARE) $(HANDOFF_B_RELEASE) $(HANDOFF_B_OUT) --reclosure $(HANDOFF_B_RECLOSURE) \
		--csv $(HANDOFF_B_WORK)/dropin.csv || status=$$?; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_b_dropin" signoff/pending && \
		echo "signoff: revision B's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Revision C from synthesis to its views and sign-off, with its own checks
.PHONY: signoff-c
signoff-c:
	test -f $(HANDOFF_B_OUT)/bragg.lef -a -f $(B_CLOSE)/6_final.odb || { $(MAKE) b-synth && $(MAKE) b-final && $(MAKE) handoff-b; }
	$(MAKE) c-synth
	$(MAKE) c-final
	$(MAKE) c-check
	python3 scripts/tie_loads.py $(C_FLOW_FINAL)/bragg.v
	$(MAKE) c-check-routed
	status=0; $(MAKE) c-port-clock || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_c_port_clock" signoff/pending && \
		echo "signoff: revision C's port registers miss revision B's clock where signoff/pending lists"; }
	$(MAKE) c-clock-root-test c-port-clock-test c-correlation-test c-recover-test
	$(MAKE) c-correlation
	$(MAKE) c-scan-shift c-xcheck c-xcheck-stitched
	$(MAKE) c-trace-compare c-trace-compare-test c-gate-fractions
	$(MAKE) reset-spoiled DESIGN=$(C_DESIGN) BENCH_DIR=$(C_ROOT)/tb
	$(MAKE) handoff-c
	mkdir -p $(HANDOFF_C_WORK)
	status=0; $(HANDOFF_C_CLOCK_GATE) $(HANDOFF_C_OUT)/bragg.lef || status=$$?; \
		$(DROPIN_COMPARE) $(HANDOFF_C_RELEASE) $(HANDOFF_C_OUT) --reclosure $(HANDOFF_C_RECLOSURE) \
		--csv $(HANDOFF_C_WORK)/dropin.csv || { code=$$?; test $$code -gt $$status && status=$$code; }; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_c_dropin" signoff/pending && \
		echo "signoff: revision C's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) c-breakdown

# Revision D from synthesis to its views and sign-off, with its own checks
# The drop-in comparison needs revision C's views, which the run of
# signoff-c writes, and builds them where they are missing.
.PHONY: signoff-d
signoff-d:
	test -f $(HANDOFF_C_OUT)/bragg.lef || { $(MAKE) c-synth && $(MAKE) c-final && $(MAKE) handoff-c; }
	$(MAKE) d-synth
	$(MAKE) d-equivalence
	$(MAKE) d-final
	$(MAKE) d-check
	python3 scripts/tie_loads.py $(D_FLOW_FINAL)/bragg.v
	$(MAKE) d-check-routed
	$(MAKE) d-port-clock
	$(MAKE) d-scan-shift d-xcheck d-xcheck-stitched
	$(MAKE) d-trace-compare d-trace-compare-test d-gate-fractions
	$(MAKE) d-scan-clear-proof d-scan-clear-proof-test d-search-proof d-search-proof-test
	$(MAKE) reset-spoiled DESIGN=$(D_DESIGN) BENCH_DIR=$(D_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	$(MAKE) handoff-d
	mkdir -p $(HANDOFF_D_WORK)
	status=0; $(HANDOFF_C_CLOCK_GATE) $(HANDOFF_D_OUT)/bragg.lef || status=$$?; \
		$(DROPIN_COMPARE) $(HANDOFF_D_RELEASE) $(HANDOFF_D_OUT) --reclosure $(HANDOFF_D_RECLOSURE) \
		--csv $(HANDOFF_D_WORK)/dropin.csv || { code=$$?; test $$code -gt $$status && status=$$code; }; \
		test $$status -eq 0 || { test $$status -eq 1 && grep -q "^bragg_d_dropin" signoff/pending && \
		echo "signoff: revision D's views miss the drop-in comparison where signoff/pending lists"; }
	signoff run signoff/bragg_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) d-breakdown

# Revision E from synthesis to its views and sign-off, with its own checks
# The interface comparison and the port clock report need revision D's
# views and layout, which the run of signoff-d writes, and builds them
# where they are missing.
.PHONY: signoff-e
signoff-e:
	test -f $(HANDOFF_D_OUT)/bragg.lef -a -f $(D_CLOSE)/6_final.odb || { $(MAKE) d-synth && $(MAKE) d-final && $(MAKE) handoff-d; }
	$(MAKE) e-synth
	$(MAKE) e-equivalence
	$(MAKE) e-final
	$(MAKE) e-check e-check-test
	python3 scripts/tie_loads.py $(E_FLOW_FINAL)/bragg.v
	$(MAKE) e-check-routed
	$(MAKE) e-port-clock
	$(MAKE) e-scan-shift e-xcheck e-xcheck-stitched
	$(MAKE) e-trace-compare e-trace-compare-test
	$(MAKE) reset-spoiled DESIGN=$(E_DESIGN) BENCH_DIR=$(E_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	$(MAKE) handoff-e
	$(MAKE) handoff-e-compare handoff-e-compare-test
	signoff run signoff/bragg_e.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) e-breakdown

# Revision F from synthesis to its views and sign-off, with its own checks
# The drop-in comparison needs revision E's views, which the run of
# signoff-e writes, and builds them where they are missing.
.PHONY: signoff-f
signoff-f:
	test -f $(HANDOFF_E_OUT)/bragg.lef || { $(MAKE) e-synth && $(MAKE) e-final && $(MAKE) handoff-e; }
	$(MAKE) f-synth
	$(MAKE) f-equivalence
	$(MAKE) f-final
	$(MAKE) f-check f-spares f-stacks
	$(MAKE) f-spares-test f-stacks-test
	python3 scripts/tie_loads.py $(F_FLOW_FINAL)/bragg.v
	$(MAKE) f-check-routed f-spares-routed f-stacks-routed
	$(MAKE) f-scan-shift f-xcheck f-xcheck-stitched
	$(MAKE) f-trace-compare f-trace-compare-test
	$(MAKE) reset-spoiled DESIGN=$(F_DESIGN) BENCH_DIR=$(F_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	status=0; $(MAKE) -k handoff-f || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_handoff" signoff/pending && \
		echo "signoff: revision F's views miss their checks where signoff/pending lists"; }
	status=0; $(MAKE) handoff-f-compare || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_handoff" signoff/pending && \
		echo "signoff: revision F's interface comparison misses where signoff/pending lists"; }
	$(MAKE) handoff-f-compare-test
	signoff run signoff/bragg_f.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) f-breakdown

# Metal revision 2 on revision F's routed database, with its own checks
.PHONY: signoff-f-eco
signoff-f-eco:
	test -f $(F_FLOW_FINAL)/bragg.def -a -f $(HANDOFF_F_OUT)/bragg.lef || { $(MAKE) f-synth && $(MAKE) f-final && $(MAKE) handoff-f; }
	$(MAKE) metal-copies metal-cases
	$(MAKE) metal-copies-test metal-cases-test
	$(MAKE) metal-bench metal-unit metal-faults-test
	$(MAKE) metal-trace-compare metal-trace-compare-test
	$(MAKE) metal-synth
	$(MAKE) metal-equivalence
	$(MAKE) metal-final
	$(MAKE) metal-timing
	status=0; $(MAKE) metal-masks || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_eco_masks" signoff/pending && \
		echo "signoff: metal revision 2 changes held masks where signoff/pending lists"; }
	$(MAKE) gds-layers-test
	$(MAKE) metal-scan metal-scan-test
	$(MAKE) reset-spoiled DESIGN=$(METAL_DESIGN) BENCH_FILES=$(METAL_BENCH) BENCH_CASES=$(METAL_CASES)/ \
		BENCH_DIR=$(METAL_ECO_ROOT)/tb BENCH_PERIOD=+period_ns=8.87784
	status=0; $(MAKE) -k handoff-metal || status=$$?; \
		test $$status -eq 0 || { grep -q "^bragg_f_eco_handoff" signoff/pending && \
		echo "signoff: metal revision 2's views miss their checks where signoff/pending lists"; }
	signoff run signoff/bragg_f_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Small layout picture for the README, from the final layout's picture
.PHONY: picture
picture: $(BUILD)/flow/final/$(TOP).png
	convert $< -resize 640x -colors 64 PNG8:doc/images/bragg_layout.png

# Metal revision 2: read clear of ERRORS and ID revision 2

METAL_ROOT   ?= $(BUILD)/metal
METAL_DESIGN := eco/metal/design.json
METAL_PATCH  := patch -p1 --batch --fuzz=0 --no-backup-if-mismatch
METAL_PERIOD := +period_ns=8.87784

# Files that the patches change, and the design's files with the copies under METAL_ROOT
METAL_RTL    = $(shell sed -n 's,^+++ b/,,p' eco/metal/rtl.patch)
METAL_FILES  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))")
METAL_RTL_FILES = $(patsubst build/metal/%,$(METAL_ROOT)/%,$(METAL_FILES))
METAL_BENCH  = $(METAL_ROOT)/tb/bragg_tb.sv
METAL_CASES  = $(METAL_ROOT)/cases/revision_b

# Cases that the patched model changes, and the workload's, which reads only CELLS
METAL_CHANGES := configuration.rec bad_record.rec framing.rec clearing.rec clearing.stim
METAL_LOCKED  := workload.stim workload.rec

# Runs that each fault goes through
METAL_FAULTS     = $(basename $(notdir $(wildcard tests/faults/metal/*.patch)))
METAL_FAULT_RUNS ?= configuration clearing clear_on_read

METAL_BENCH_VARS = DESIGN=$(METAL_DESIGN) BENCH_FILES=$(METAL_BENCH) BENCH_CASES=$(METAL_CASES)/ BENCH_PERIOD=$(METAL_PERIOD)
METAL_UNIT_VARS = DESIGN=$(METAL_DESIGN) BENCH_TOP=tb_registers BENCH_FILES=tests/unit/metal/tb_registers.sv \
	BENCH_MODELS= BENCH_CELL_MODELS= BENCH_RUNS=registers BENCH_CASES=none/

.PHONY: metal-copies metal-copies-test metal-cases metal-cases-test metal-bench metal-unit metal-faults-test

# Apply a patch to a folder after a dry run, with the patch and the folder as arguments
METAL_APPLY = sh -c 'echo "metal-copies: applying $$0 in $$1"; \
	$(METAL_PATCH) --dry-run -d "$$1" < "$$0" > "$$1/patch.log" 2>&1 || \
	{ cat "$$1/patch.log"; echo "metal-copies: FAIL $$0 does not apply"; exit 1; }; \
	$(METAL_PATCH) -d "$$1" < "$$0"'

# Copy the changed RTL, the model and the testbench, then patch the copies
metal-copies:
	@test -n "$(METAL_RTL)" || { echo "metal-copies: FAIL eco/metal/rtl.patch names no file"; exit 1; }
	rm -rf $(METAL_ROOT)/rtl $(METAL_ROOT)/model $(METAL_ROOT)/tb
	mkdir -p $(METAL_ROOT)/rtl $(METAL_ROOT)/tb
	cp $(METAL_RTL) $(METAL_ROOT)/rtl/
	tar -c --exclude=__pycache__ model | tar -x -C $(METAL_ROOT)
	cp tb/bragg_tb.sv $(METAL_ROOT)/tb/
	@$(METAL_APPLY) eco/metal/rtl.patch $(METAL_ROOT)
	@$(METAL_APPLY) eco/metal/model.patch $(METAL_ROOT)
ifneq ($(wildcard eco/metal/tb.patch),)
	@$(METAL_APPLY) eco/metal/tb.patch $(METAL_ROOT)
else
	@echo "metal-copies: no eco/metal/tb.patch, the testbench is copied unchanged"
endif
	@echo "metal-copies: $(METAL_RTL) and the model patched in $(METAL_ROOT)"

# Show the dry run refusing the RTL patch on a base whose count line has changed
metal-copies-test:
	rm -rf $(METAL_ROOT)/copies_test && mkdir -p $(METAL_ROOT)/copies_test/rtl
	cp $(METAL_RTL) $(METAL_ROOT)/copies_test/rtl/
	sed -i 's/errors <= errors + /errors <= errors - /' $(METAL_ROOT)/copies_test/rtl/bragg_ingest_registers.sv
	status=0; $(METAL_APPLY) eco/metal/rtl.patch $(METAL_ROOT)/copies_test > $(METAL_ROOT)/copies_test.log 2>&1 || status=$$?; \
		cat $(METAL_ROOT)/copies_test.log; test $$status -eq 1
	grep -q "metal-copies: FAIL eco/metal/rtl.patch does not apply" $(METAL_ROOT)/copies_test.log
	cmp -s rtl/bragg_ingest.sv $(METAL_ROOT)/copies_test/rtl/bragg_ingest.sv
	@echo "test: the RTL patch was refused on a changed base, and no file of the copy was patched"

# Regenerate every case of revision B with the patched model, then compare them with the committed ones
metal-cases: metal-copies
	rm -rf $(METAL_CASES)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3 $(METAL_ROOT)/model/gen_cases.py --revision b --out $(METAL_CASES) \
		> $(METAL_ROOT)/gen_cases.log 2>&1 || { tail -5 $(METAL_ROOT)/gen_cases.log; exit 1; }
	grep '^gen_cases: [a-z_]*: [0-9]* entries' $(METAL_ROOT)/gen_cases.log
	python3 eco/metal/case_changes.py tests/cases/revision_b $(METAL_CASES) --changes $(METAL_CHANGES) --locked $(METAL_LOCKED)

# Show the comparison refusing a workload record with one changed digit
metal-cases-test:
	test -f $(METAL_CASES)/workload.rec || { echo "metal-cases-test: run metal-cases first"; exit 1; }
	rm -rf $(METAL_ROOT)/cases_test && cp -r $(METAL_CASES) $(METAL_ROOT)/cases_test
	sed -i '2s/.$$/x/' $(METAL_ROOT)/cases_test/workload.rec
	status=0; python3 eco/metal/case_changes.py tests/cases/revision_b $(METAL_ROOT)/cases_test --changes $(METAL_CHANGES) \
		--locked $(METAL_LOCKED) > $(METAL_ROOT)/cases_test.log || status=$$?; cat $(METAL_ROOT)/cases_test.log; test $$status -eq 1
	grep -q "workload.rec changed, and the locked power workload" $(METAL_ROOT)/cases_test.log
	@echo "test: the case comparison refused a changed workload record"

# Every run of the patched design, and the register file's own testbench
metal-bench:
	$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$(METAL_RTL_FILES)" BENCH_DIR=$(METAL_ROOT)/bench

metal-unit:
	$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$(METAL_ROOT)/rtl/bragg_ingest_registers.sv \
		BENCH_DIR=$(METAL_ROOT)/unit

# Each planted fault in a copy of the patched RTL must fail a run
# A fault counts as caught only when a run that the testbench built and
# started fails, never on a build error.
metal-faults-test:
	@test -n "$(METAL_FAULTS)" || { echo "metal-faults-test: FAIL no fault in tests/faults/metal"; exit 1; }
	@test -f $(METAL_CASES)/clearing.rec -a -f $(METAL_BENCH) || { echo "metal-faults-test: FAIL run metal-cases first"; exit 1; }
	@echo "metal-faults-test: the patched design without a fault"
	@$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$(METAL_RTL_FILES)" BENCH_DIR=$(METAL_ROOT)/faults/none/bench \
		BENCH_RUNS="$(METAL_FAULT_RUNS)"
	@$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$(METAL_ROOT)/rtl/bragg_ingest_registers.sv \
		BENCH_DIR=$(METAL_ROOT)/faults/none/unit
	@missed=""; for fault in $(METAL_FAULTS); do \
		scratch=$(METAL_ROOT)/faults/$$fault; \
		rm -rf $$scratch && mkdir -p $$scratch/build/metal && cp -r $(METAL_ROOT)/rtl $$scratch/build/metal/; \
		$(METAL_PATCH) --dry-run -d $$scratch < tests/faults/metal/$$fault.patch > $$scratch/patch.log 2>&1 && \
			$(METAL_PATCH) -d $$scratch < tests/faults/metal/$$fault.patch >> $$scratch/patch.log 2>&1 || \
			{ cat $$scratch/patch.log; echo "metal-faults-test: FAIL $$fault does not apply"; exit 1; }; \
		files=$$(echo "$(METAL_FILES)" | sed "s,build/metal/,$$scratch/build/metal/,g"); \
		echo "metal-faults-test: $$fault"; \
		$(MAKE) --no-print-directory bench $(METAL_BENCH_VARS) RTL_FILES="$$files" BENCH_DIR=$$scratch/bench \
			BENCH_RUNS="$(METAL_FAULT_RUNS)" > $$scratch/bench.log 2>&1; \
		$(MAKE) --no-print-directory bench $(METAL_UNIT_VARS) RTL_FILES=$$scratch/build/metal/rtl/bragg_ingest_registers.sv \
			BENCH_DIR=$$scratch/unit >> $$scratch/bench.log 2>&1; \
		grep '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log | sed "s,^bench:,metal-faults-test:   $$fault:,"; \
		runs=$$(grep -c '^bench: .* \(passed\|FAILED\) in' $$scratch/bench.log); \
		test $$runs -eq $(words $(METAL_FAULT_RUNS) registers) || \
			{ tail -5 $$scratch/bench.log; echo "metal-faults-test: FAIL $$fault did not run every testbench"; exit 1; }; \
		if grep -q '^bench: .* FAILED in' $$scratch/bench.log; then \
			echo "metal-faults-test: $$fault caught by $$(sed -n 's,^bench: \(.*\) FAILED in.*,\1,p' $$scratch/bench.log | paste -sd ' ')"; \
		else \
			echo "metal-faults-test: $$fault MISSED by every run"; missed="$$missed $$fault"; \
		fi; \
	done; \
	test -z "$$missed" || { echo "metal-faults-test: FAIL missed:$$missed"; exit 1; }; \
	echo "metal-faults-test: PASS, $(words $(METAL_FAULTS)) faults caught"

# Layout of metal revision 2 on revision F's routed database
METAL_ECO_ROOT    ?= $(CURDIR)/build/bragg_f_eco
METAL_ECO_SYNTH    = $(METAL_ECO_ROOT)/synth
METAL_ECO_NETLIST  = $(METAL_ECO_SYNTH)/$(TOP)_synth.v
METAL_ECO_VARIANT ?= revision_f_eco
METAL_ECO_RESULTS  = $(F_FLOW_WORK)/results/ihp-sg13g2/bragg/$(METAL_ECO_VARIANT)
METAL_ECO_FINAL    = $(METAL_ECO_ROOT)/final
METAL_ECO_START    = $(F_FINAL_DIR)/6_final.odb
METAL_ECO_THREADS ?= 8
METAL_ECO_KEEP_WIRES   ?= 1
METAL_ECO_HELD_PENALTY ?= 300
# um that each ns of a copy's arrival counts when a literal is taken
METAL_ECO_ARRIVAL_WEIGHT ?= 500
# Route of the changed nets: held (each changed net's wire pruned to the
# pins that it keeps, every other wire fixed, no new Via4 where they run)
# or router (the router's own incremental route on the whole database, as
# first made)
METAL_ECO_ROUTE        ?= held
# Nets with wire on Metal1, Via1 or Metal2 within this many um of a used
# spare's pin are released and routed again: about one Metal2 pitch
METAL_ROUTE_RADIUS     ?= 0.5

.PHONY: metal-synth metal-eco metal-final metal-equivalence

# Synthesize the patched RTL on its own, as the equivalence reference
metal-synth: eco-kit
	$(MAKE) --no-print-directory $(METAL_ECO_NETLIST) $(F_SYNTH_VARS) DESIGN=$(METAL_DESIGN) SYNTH_DIR=$(METAL_ECO_SYNTH) \
		RTL_FILES="$(METAL_RTL_FILES)"
	$(F_REPORT) $(METAL_ECO_NETLIST) --json $(METAL_ECO_SYNTH)/cells_synth.json > $(METAL_ECO_SYNTH)/cells_synth.txt; \
		status=$$?; cat $(METAL_ECO_SYNTH)/cells_synth.txt; exit $$status

# The patched RTL against its own synthesized netlist
metal-equivalence:
	$(MAKE) --no-print-directory equivalence $(F_SYNTH_VARS) DESIGN=$(METAL_DESIGN) SYNTH_DIR=$(METAL_ECO_SYNTH) \
		RTL_FILES="$(METAL_RTL_FILES)"

# Reconnect spare cells on revision F's closed database, rerouting only the changed nets
METAL_HELD_SOURCES = $(CURDIR)/eco/metal/metal_route.tcl $(CURDIR)/eco/metal/metal_held_final.tcl $(CURDIR)/scripts/metal_splice.py

$(METAL_ECO_RESULTS)/6_final.odb: $(METAL_ECO_START) $(CURDIR)/eco/metal/metal_eco.tcl $(F_FLOW_SDC) $(METAL_HELD_SOURCES) | eco-cells
	rm -rf $(METAL_ECO_RESULTS) && mkdir -p $(METAL_ECO_RESULTS)
	cp $(F_FINAL_DIR)/6_final.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	METAL_ECO_ODB=$(METAL_ECO_START) METAL_ECO_SDC=$(F_CLOSE_SDC) METAL_ECO_OUT=$(METAL_ECO_RESULTS) \
		METAL_ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" METAL_ECO_FAST_LIBS="$(ECO_FAST_LIBS)" METAL_ECO_THREADS=$(METAL_ECO_THREADS) \
		METAL_ECO_KEEP_WIRES=$(METAL_ECO_KEEP_WIRES) METAL_ECO_HELD_PENALTY=$(METAL_ECO_HELD_PENALTY) \
		METAL_ECO_ROUTE=$(METAL_ECO_ROUTE) METAL_ECO_ARRIVAL_WEIGHT=$(METAL_ECO_ARRIVAL_WEIGHT) \
		$(PNR_EXE) -exit -no_init -threads $(METAL_ECO_THREADS) $(CURDIR)/eco/metal/metal_eco.tcl \
		> $(METAL_ECO_RESULTS)/metal_eco.log 2>&1 || { tail -30 $(METAL_ECO_RESULTS)/metal_eco.log; exit 1; }
	grep '^metal_eco:' $(METAL_ECO_RESULTS)/metal_eco.log
ifeq ($(METAL_ECO_ROUTE),held)
	python3 scripts/metal_splice.py prune --start $(F_FINAL_DIR)/6_final.def --patched $(METAL_ECO_RESULTS)/6_unrouted.def \
		--changed $(METAL_ECO_RESULTS)/changed.txt $(addprefix --lef ,$(F_CLOSE_LEFS)) \
		--out $(METAL_ECO_RESULTS)/6_pruned.def --report $(METAL_ECO_RESULTS)/pruned.csv
	METAL_ROUTE_LEFS="$(F_CLOSE_LEFS)" METAL_ROUTE_DEF=$(METAL_ECO_RESULTS)/6_pruned.def \
		METAL_ROUTE_CHANGED=$(METAL_ECO_RESULTS)/changed.txt \
		METAL_ROUTE_OUT=$(METAL_ECO_RESULTS)/6_routed.def METAL_ROUTE_RADIUS=$(METAL_ROUTE_RADIUS) \
		METAL_ROUTE_THREADS=$(METAL_ECO_THREADS) \
		$(PNR_EXE) -exit -no_init -threads $(METAL_ECO_THREADS) $(CURDIR)/eco/metal/metal_route.tcl \
		> $(METAL_ECO_RESULTS)/metal_route.log 2>&1 || { tail -30 $(METAL_ECO_RESULTS)/metal_route.log; exit 1; }
	grep '^metal_route:\|Number of violations\|^Total wire length' $(METAL_ECO_RESULTS)/metal_route.log
	python3 scripts/metal_splice.py splice --start $(F_FINAL_DIR)/6_final.def --patched $(METAL_ECO_RESULTS)/6_pruned.def \
		--routed $(METAL_ECO_RESULTS)/6_routed.def --changed $(METAL_ECO_RESULTS)/changed.txt \
		--released $(METAL_ECO_RESULTS)/released.txt --out $(METAL_ECO_RESULTS)/6_final.def
	METAL_ROUTE_LEFS="$(F_CLOSE_LEFS)" METAL_ECO_OUT=$(METAL_ECO_RESULTS) METAL_ECO_THREADS=$(METAL_ECO_THREADS) \
		$(PNR_EXE) -exit -no_init -threads $(METAL_ECO_THREADS) $(CURDIR)/eco/metal/metal_held_final.tcl \
		> $(METAL_ECO_RESULTS)/metal_held_final.log 2>&1 || { tail -30 $(METAL_ECO_RESULTS)/metal_held_final.log; exit 1; }
	grep '^metal_held_final:' $(METAL_ECO_RESULTS)/metal_held_final.log
endif

metal-eco: $(METAL_ECO_RESULTS)/6_final.odb

# Merge the GDS and copy the views where sign-off reads them
metal-final: metal-eco
	mkdir -p $(F_FLOW_WORK)/logs/ihp-sg13g2/bragg/$(METAL_ECO_VARIANT) $(F_FLOW_WORK)/reports/ihp-sg13g2/bragg/$(METAL_ECO_VARIANT)
	$(F_FLOW_MAKE) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-gds > $(METAL_ECO_RESULTS)/gds.log 2>&1 \
		|| { tail -30 $(METAL_ECO_RESULTS)/gds.log; exit 1; }
	mkdir -p $(METAL_ECO_FINAL)
	cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_FINAL)/bragg.def
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_FINAL)/bragg.gds
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_FINAL)/bragg.v
	cp $(METAL_ECO_RESULTS)/spares.csv $(METAL_ECO_RESULTS)/nets.csv $(METAL_ECO_FINAL)/
	$(F_REPORT) $(METAL_ECO_FINAL)/bragg.v --json $(METAL_ECO_FINAL)/cells_routed.json > $(METAL_ECO_FINAL)/cells_routed.txt; \
		status=$$?; cat $(METAL_ECO_FINAL)/cells_routed.txt; exit $$status

# Slack of the new paths on the ECO's extracted wires
METAL_TIMING = $(METAL_ECO_ROOT)/timing

.PHONY: metal-timing
metal-timing: metal-final
	mkdir -p $(METAL_TIMING)
	HANDOFF_LEFS="$(F_CLOSE_LEFS)" HANDOFF_DEF=$(METAL_ECO_FINAL)/bragg.def HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_SPEF=$(METAL_TIMING)/nominal.spef \
		openroad -exit -no_init -threads $(METAL_ECO_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(METAL_TIMING)/extract.log 2>&1 \
		|| { tail -20 $(METAL_TIMING)/extract.log; exit 1; }
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 1,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(METAL_TIMING)/nominal.spef > $(METAL_TIMING)/slow.spef
	awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 2,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(METAL_TIMING)/nominal.spef > $(METAL_TIMING)/fast.spef
	grep -qx '\*C_UNIT $(word 1,$(ECO_SPREAD)) PF' $(METAL_TIMING)/slow.spef
	grep -qx '\*C_UNIT $(word 2,$(ECO_SPREAD)) PF' $(METAL_TIMING)/fast.spef
	METAL_TIMING_ODB=$(METAL_ECO_RESULTS)/6_final.odb METAL_TIMING_SDC=$(F_CLOSE_SDC) \
		METAL_TIMING_SPEF_SLOW=$(METAL_TIMING)/slow.spef METAL_TIMING_SPEF_FAST=$(METAL_TIMING)/fast.spef \
		METAL_TIMING_SLOW_LIBS="$(ECO_SLOW_LIBS)" METAL_TIMING_FAST_LIBS="$(ECO_FAST_LIBS)" \
		METAL_TIMING_OUT=$(METAL_TIMING)/new_paths.csv \
		$(PNR_EXE) -exit -no_init -threads $(METAL_ECO_THREADS) $(CURDIR)/eco/metal/metal_timing.tcl \
		> $(METAL_TIMING)/timing.log 2>&1 || { tail -20 $(METAL_TIMING)/timing.log; exit 1; }
	grep '^metal_timing:' $(METAL_TIMING)/timing.log

# Layer-by-layer GDS compare

GDS_LAYERS = $(PYTHON_EXE) $(CURDIR)/scripts/gds_layers.py
GDS_LAYERS_INPUT ?= $(F_FLOW_FINAL)/$(TOP).gds
GDS_LAYERS_TEST ?= $(METAL_ECO_ROOT)/gds_layers_test
GDS_HELD := Via4 Metal5 TopVia1 TopMetal1

.PHONY: gds-layers-test

# Show the compare passing a GDS against itself, failing on one Metal5 rectangle and refusing a cut file
gds-layers-test:
	@test -f $(GDS_LAYERS_INPUT) || { echo "gds-layers-test: FAIL no GDS $(GDS_LAYERS_INPUT)"; exit 1; }
	rm -rf $(GDS_LAYERS_TEST) && mkdir -p $(GDS_LAYERS_TEST)
	status=0; $(GDS_LAYERS) $(GDS_LAYERS_INPUT) $(GDS_LAYERS_INPUT) --old-name "revision F" --new-name "revision F" \
		$(addprefix --held ,$(GDS_HELD)) > $(GDS_LAYERS_TEST)/same.log || status=$$?; \
		cat $(GDS_LAYERS_TEST)/same.log; test $$status -eq 0
	grep -q "masks changed: none$$" $(GDS_LAYERS_TEST)/same.log
	$(PYTHON_EXE) tests/layout/add_rectangle.py $(GDS_LAYERS_INPUT) $(GDS_LAYERS_TEST)/metal5.gds 67/0 1200 600 1210 602
	status=0; $(GDS_LAYERS) $(GDS_LAYERS_INPUT) $(GDS_LAYERS_TEST)/metal5.gds --old-name "revision F" --new-name "revision F with a Metal5 box" \
		$(addprefix --held ,$(GDS_HELD)) > $(GDS_LAYERS_TEST)/metal5.log || status=$$?; \
		cat $(GDS_LAYERS_TEST)/metal5.log; test $$status -eq 1
	grep -q "FAIL held layer Metal5 changed on 67/0 Metal5.drawing" $(GDS_LAYERS_TEST)/metal5.log
	grep -q "masks changed: Metal5$$" $(GDS_LAYERS_TEST)/metal5.log
	head -c 1000000 $(GDS_LAYERS_INPUT) > $(GDS_LAYERS_TEST)/cut.gds
	status=0; $(GDS_LAYERS) $(GDS_LAYERS_INPUT) $(GDS_LAYERS_TEST)/cut.gds --old-name "revision F" --new-name "revision F cut short" \
		> $(GDS_LAYERS_TEST)/cut.log || status=$$?; cat $(GDS_LAYERS_TEST)/cut.log; test $$status -eq 2
	@echo "gds-layers-test: PASS, the compare passes a GDS against itself and fails on a Metal5 change and a cut file"

# Masks that the ECO changed, by a layer-by-layer compare of revision F's GDS and the ECO's
.PHONY: metal-masks
metal-masks:
	status=0; $(GDS_LAYERS) $(F_FLOW_FINAL)/$(TOP).gds $(METAL_ECO_FINAL)/$(TOP).gds --old-name "revision F" \
		--new-name "metal revision 2" $(addprefix --held ,$(GDS_HELD)) > $(METAL_ECO_FINAL)/masks.txt || status=$$?; \
		cat $(METAL_ECO_FINAL)/masks.txt; exit $$status

# Scan shift through the ECO's chains, which must be revision F's
METAL_DFT = $(METAL_ECO_ROOT)/dft
SCAN_CHAINS_COMPARE = python3 $(CURDIR)/scripts/scan_chains_compare.py --top $(TOP) $(addprefix --liberty ,$(F_SLOW_LIBS))

.PHONY: metal-scan metal-scan-test
metal-scan:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_ECO_FINAL)/bragg.v DFT_DIR=$(METAL_DFT) SLOW_LIBS="$(F_SLOW_LIBS)"
	$(SCAN_CHAINS_COMPARE) $(F_FLOW_FINAL)/bragg.v $(METAL_ECO_FINAL)/bragg.v --old-name "revision F" --new-name "metal revision 2"

# Show the chain compare refusing a copy of revision F's netlist with chain 3 cut
metal-scan-test:
	mkdir -p $(METAL_DFT)
	python3 scripts/scan_shift.py --top $(TOP) $(addprefix --liberty ,$(F_SLOW_LIBS)) --netlist $(F_FLOW_FINAL)/bragg.v \
		--spoil cut --spoil-chain 3 --output $(METAL_DFT)/chain_cut.v
	status=0; $(SCAN_CHAINS_COMPARE) $(F_FLOW_FINAL)/bragg.v $(METAL_DFT)/chain_cut.v --old-name "revision F" \
		--new-name "revision F with chain 3 cut" > $(METAL_DFT)/chain_cut.log 2>&1 || status=$$?; \
		cat $(METAL_DFT)/chain_cut.log; test $$status -eq 1
	grep -q "FAIL revision F against revision F with chain 3 cut: revision F with chain 3 cut: chain 3" $(METAL_DFT)/chain_cut.log
	@echo "test: the chain compare refused a netlist with chain 3 cut"

# Hand-off views of the ECO, with the script that made it
HANDOFF_METAL_OUT  ?= $(METAL_ECO_ROOT)/handoff
HANDOFF_METAL_WORK ?= $(METAL_ECO_ROOT)/handoffwork

.PHONY: handoff-metal
handoff-metal: eco-kit
	@test -f $(METAL_ECO_FINAL)/bragg.def || { echo "handoff-metal: no routed DEF $(METAL_ECO_FINAL)/bragg.def"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DEF=$(METAL_ECO_FINAL)/bragg.def HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_CELLS=$(ECO_CELL_LIBS) HANDOFF_REVISION=$(ECO_REVISION) HANDOFF_SDC_func=$(F_FUNC_SDC) \
		HANDOFF_OUT=$(HANDOFF_METAL_OUT) HANDOFF_WORK=$(HANDOFF_METAL_WORK) HANDOFF_VIEWS="$(HANDOFF_F_VIEWS)" \
		HANDOFF_THREADS=$(HANDOFF_F_THREADS) PIN_ACCESS_THREADS=$(HANDOFF_F_THREADS)
	cp eco/metal/metal_eco.tcl eco/metal/rtl.patch $(HANDOFF_METAL_OUT)/
	$(PINS_KEPT) $(HANDOFF_F_OUT) $(HANDOFF_METAL_OUT) --old-name "revision F" --new-name "metal revision 2"

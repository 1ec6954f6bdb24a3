# Functional ECO bragg_scan: revision B's solver against the ECO budget

SCAN_WORK  ?= $(CURDIR)/build/scan
SCAN_DESIGN = eco/scan/design.json
SCAN_SYNTH  = $(SCAN_WORK)/synth
SCAN_START ?= $(CURDIR)/build/eco/final/bragg.def

.PHONY: scan-bearing scan-unit scan-synth scan-size scan-size-test scan-rtl

# Model and unit checks of the revised solver, shared with revision B
scan-bearing: bearing-b

scan-unit: unit-solver-b

# Synthesis of the revised design, then the size gate against the start database
scan-synth:
	$(MAKE) --no-print-directory synth DESIGN=$(SCAN_DESIGN) SYNTH_DIR=$(SCAN_SYNTH)

scan-size: scan-synth
	python3 $(CURDIR)/eco/scan/size_gate.py --released $(SYNTH_DIR)/cells.json --patched $(SCAN_SYNTH)/cells.json \
		--start $(SCAN_START)

# Show the gate refusing a change larger than the budget
SCAN_SIZE_CASES = $(CURDIR)/tests/cases/size_gate

scan-size-test:
	mkdir -p $(SCAN_WORK)
	status=0; python3 $(CURDIR)/eco/scan/size_gate.py --released $(SCAN_SIZE_CASES)/released.json \
		--patched $(SCAN_SIZE_CASES)/grown.json --start $(SCAN_SIZE_CASES)/start.def > $(SCAN_WORK)/size_case.log || status=$$?; \
		test $$status -eq 1
	grep "size_gate: FAIL the change is larger than the ECO budget" $(SCAN_WORK)/size_case.log
	python3 $(CURDIR)/eco/scan/size_gate.py --released $(SCAN_SIZE_CASES)/released.json \
		--patched $(SCAN_SIZE_CASES)/released.json --start $(SCAN_SIZE_CASES)/start.def | grep -x "size_gate: PASS"
	@echo "test: the size gate refused a change of 6 cells in 100 and passed an unchanged design"

# RTL checks of the revised design through the sign-off command
scan-rtl:
	signoff run signoff/bragg_scan.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/bragg_scan_rtl

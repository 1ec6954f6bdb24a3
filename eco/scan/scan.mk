# Functional ECO bragg_scan: the patched design in a copy

SCAN_WORK  ?= $(CURDIR)/build/scan
SCAN_SRC    = $(SCAN_WORK)/src
SCAN_PATCH  = $(CURDIR)/eco/scan/bragg_scan.patch
SCAN_DESIGN = eco/scan/design.json
SCAN_SYNTH  = $(SCAN_WORK)/synth
SCAN_START ?= $(CURDIR)/build/eco/final/bragg.def
SCAN_COPIED = rtl model tests/unit tests/models

.PHONY: scan-src scan-cases scan-bearing scan-synth scan-size scan-size-test scan-rtl

# Copy the released sources and apply the patch
scan-src: $(SCAN_SRC)/applied

$(SCAN_SRC)/applied: $(SCAN_PATCH) $(RTL_FILES) $(wildcard model/*.py model/bragg/*.py tests/unit/solver/*)
	rm -rf $(SCAN_SRC)
	mkdir -p $(SCAN_SRC)/tests
	cp -r rtl model $(SCAN_SRC)/
	cp -r tests/unit tests/models $(SCAN_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(SCAN_SRC) < $(SCAN_PATCH) > $(SCAN_WORK)/patch.log \
		|| { cat $(SCAN_WORK)/patch.log; exit 1; }
	cat $(SCAN_WORK)/patch.log
	touch $@

# Cases of the patched design, made by the patched model
scan-cases: $(SCAN_SRC)/tests/cases/beats.hex

$(SCAN_SRC)/tests/cases/beats.hex: $(SCAN_SRC)/applied
	mkdir -p $(SCAN_SRC)/tests/cases
	cd $(SCAN_SRC)/model && python3 gen_cases.py --out ../tests/cases > $(SCAN_WORK)/cases.log 2>&1 \
		|| { tail -20 $(SCAN_WORK)/cases.log; exit 1; }
	grep 'note:' $(SCAN_WORK)/cases.log

# Bearing accuracy of the patched model against a double-precision MUSIC
scan-bearing: $(SCAN_SRC)/tests/cases/beats.hex
	@rm -f $(SCAN_WORK)/bearing.status
	@{ cd $(SCAN_SRC)/model && python3 bearing_accuracy.py --cases ../tests/cases; echo $$? > $(SCAN_WORK)/bearing.status; } \
		2>&1 | tee $(SCAN_WORK)/bearing.log
	@exit $$(cat $(SCAN_WORK)/bearing.status)

# Synthesis of the patched design, then the size gate against the start database
scan-synth: $(SCAN_SRC)/applied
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

# RTL checks of the patched design through the sign-off command
scan-rtl: $(SCAN_SRC)/tests/cases/beats.hex
	signoff run signoff/bragg_scan.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/bragg_scan_rtl

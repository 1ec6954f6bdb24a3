# Bearing accuracy against a double-precision MUSIC
BEARING_DIR := $(BUILD)/bearing
BEARING_B_DIR := $(BUILD)/bragg_b/bearing

# The status goes through a file because the shell of make has no pipefail.
bearing:
	@mkdir -p $(BEARING_DIR)
	@rm -f $(BEARING_DIR)/status
	@{ python3 model/bearing_accuracy.py; echo $$? > $(BEARING_DIR)/status; } 2>&1 | tee $(BEARING_DIR)/accuracy.log
	@exit $$(cat $(BEARING_DIR)/status)

# Revision B, held to every source count of the reference and its two-source loss
bearing-b:
	@mkdir -p $(BEARING_B_DIR)
	@rm -f $(BEARING_B_DIR)/status
	@{ python3 model/bearing_accuracy.py --revision b; echo $$? > $(BEARING_B_DIR)/status; } 2>&1 \
		| tee $(BEARING_B_DIR)/accuracy.log
	@exit $$(cat $(BEARING_B_DIR)/status)

# Cases of revision B, committed in tests/cases/revision_b
cases-b:
	python3 model/gen_cases.py --revision b --out tests/cases/revision_b

.PHONY: bearing bearing-b cases-b

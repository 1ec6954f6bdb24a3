# Bearing accuracy against a double-precision MUSIC
BEARING_DIR := $(BUILD)/bearing

# The status goes through a file because the shell of make has no pipefail.
bearing:
	@mkdir -p $(BEARING_DIR)
	@rm -f $(BEARING_DIR)/status
	@{ python3 model/bearing_accuracy.py; echo $$? > $(BEARING_DIR)/status; } 2>&1 | tee $(BEARING_DIR)/accuracy.log
	@exit $$(cat $(BEARING_DIR)/status)

.PHONY: bearing

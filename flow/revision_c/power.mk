# Power breakdown by unit and group

POWER_BREAKDOWN = python3 $(CURDIR)/scripts/power_breakdown.py

.PHONY: b-breakdown c-breakdown power-breakdown-test

# Revision B's and revision C's figures, from their last sign-off runs
b-breakdown:
	$(POWER_BREAKDOWN) build/signoff/bragg_b/power/instances.tsv --netlist $(B_FLOW_FINAL)/bragg.v \
		--total $$(python3 -c "import json; print(json.load(open('build/signoff/bragg_b/report.json'))['figures']['power_mw'])") \
		--csv $(B_ROOT)/power_breakdown.csv

c-breakdown:
	$(POWER_BREAKDOWN) build/signoff/bragg_c/power/instances.tsv --netlist $(C_ROOT)/flow/final/bragg.v \
		--total $$(python3 -c "import json; print(json.load(open('build/signoff/bragg_c/report.json'))['figures']['power_mw'])") \
		--csv $(C_ROOT)/power_breakdown.csv

# Show the breakdown refusing a row that it cannot read
power-breakdown-test:
	status=0; $(POWER_BREAKDOWN) tests/cases/power/short_row.tsv --netlist tests/cases/power/tree.v \
		> build/power_breakdown_case.log 2>&1 || status=$$?; cat build/power_breakdown_case.log; test $$status -eq 2
	grep -q "unparsed line" build/power_breakdown_case.log
	@echo "test: the power breakdown refused a row with four fields"

test: power-breakdown-test

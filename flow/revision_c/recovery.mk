# Revision C: repair margin from correlation, and power recovery after closure

# Folders
# Revision C's own make file may set these before or after this one.
C_ROOT          ?= $(CURDIR)/build/bragg_c
C_FLOW_WORK     ?= $(C_ROOT)/flow
C_FLOW_RESULTS  ?= $(C_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_c
C_CLOSE         ?= $(C_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_c_close
C_PLATFORM      ?= $(C_ROOT)/platforms/ihp-sg13g2
C_RECOVER_THREADS ?= 4

# Constraints of modes func and shift, as sign-off reads them
# The layout's earlier arrival on the west inputs serves the interface
# models only, and the recovery leaves the port cells alone.
C_LAYOUT_FUNC_SDC  ?= $(CURDIR)/constraints/func.sdc
C_LAYOUT_SHIFT_SDC ?= $(CURDIR)/constraints/shift.sdc

# Typical corner for the power estimate
C_TYP_LIBS = $(ECO_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(ECO_MACROS),$(ECO_SRAMS)/lib/$(macro)_typ_1p20V_25C.lib)

# Extract a routed DEF as sign-off does, and write each corner's copy
# $(1) is the DEF and $(2) the path of the SPEF files without the corner.
c_extract = HANDOFF_LEFS="$(ECO_LEFS)" HANDOFF_DEF=$(1) HANDOFF_RULES=$(ECO_RULES) HANDOFF_SPEF=$(2)_nominal.spef.part \
	openroad -exit -no_init -threads $(C_RECOVER_THREADS) $(CURDIR)/flow/handoff_spef.tcl > $(2)_extract.log 2>&1 \
	&& mv $(2)_nominal.spef.part $(2)_nominal.spef \
	&& awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 1,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(2)_nominal.spef > $(2)_slow.spef \
	&& awk '!done && $$0 == "*C_UNIT 1 PF" {print "*C_UNIT $(word 2,$(ECO_SPREAD)) PF"; done = 1; next} {print}' \
		$(2)_nominal.spef > $(2)_fast.spef \
	&& grep -qx '\*C_UNIT $(word 1,$(ECO_SPREAD)) PF' $(2)_slow.spef \
	&& grep -qx '\*C_UNIT $(word 2,$(ECO_SPREAD)) PF' $(2)_fast.spef

# Flow estimate and the router's extracted timing against sign-off
# Setup at the slow corner and hold at the fast one, over every endpoint
# within 0.5 ns of sign-off's worst. With C_CORRELATION_SIGNOFF, the timing
# folder of a sign-off run on the same database, both are compared with
# sign-off's slack; without it the estimate is compared with extraction.
C_CORRELATION          = $(C_ROOT)/correlation
C_CORRELATION_ESTIMATE ?= $(C_FLOW_RESULTS)/5_1_grt.odb
C_CORRELATION_ROUTED   ?= $(C_FLOW_RESULTS)/6_final.odb
C_CORRELATION_SPEF     ?= $(C_CLOSE)/6_final
C_CORRELATION_RUN = python3 $(CURDIR)/scripts/correlation.py --tool $(PNR_EXE) \
	--script $(CURDIR)/flow/revision_c/endpoint_slack.tcl --estimate $(C_CORRELATION_ESTIMATE) --rc $(C_PLATFORM)/setRC.tcl \
	--extracted $(C_CORRELATION_ROUTED) $(addprefix --sdc ,$(C_LAYOUT_FUNC_SDC)) --threads $(C_RECOVER_THREADS)

.PHONY: c-correlation c-correlation-test

C_CORRELATION_SIGNOFF ?=

c-correlation: | eco-cells
	@test -n "$(PNR_EXE)" || { echo "correlation: PNR_EXE is not set"; exit 1; }
	$(C_CORRELATION_RUN) --spef $(C_CORRELATION_SPEF)_slow.spef $(addprefix --lib ,$(ECO_SLOW_LIBS)) \
		$(if $(C_CORRELATION_SIGNOFF),--signoff $(C_CORRELATION_SIGNOFF)/func/slow_1p08V_125C/sta.tsv --margin median) \
		--check setup --corner slow --out $(C_CORRELATION)
	$(C_CORRELATION_RUN) --spef $(C_CORRELATION_SPEF)_fast.spef $(addprefix --lib ,$(ECO_FAST_LIBS)) \
		$(if $(C_CORRELATION_SIGNOFF),--signoff $(C_CORRELATION_SIGNOFF)/func/fast_1p32V_m40C/sta.tsv --margin median) \
		--check hold --corner fast --out $(C_CORRELATION)

# Show the correlation refusing a SPEF with one net taken out
c-correlation-test: | eco-cells
	mkdir -p $(C_CORRELATION)/case
	awk '!done && /^\*D_NET/ {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip {print}' \
		$(C_CORRELATION_SPEF)_slow.spef > $(C_CORRELATION)/case/one_net_less.spef
	status=0; $(C_CORRELATION_RUN) --spef $(C_CORRELATION)/case/one_net_less.spef $(addprefix --lib ,$(ECO_SLOW_LIBS)) \
		--out $(C_CORRELATION)/case > $(C_CORRELATION)/case/run.log 2>&1 || status=$$?; test $$status -eq 1
	grep "slack: FAIL one_net_less.spef does not fit" $(C_CORRELATION)/case/run.log
	@echo "test: the correlation refused a SPEF without one of the database's nets"

# Floors of the recovery
# The recovery times the routed database with the wires that sign-off
# extracts, so its floor is sign-off's margin plus the largest optimism of
# that timing against sign-off's own, over the endpoints within 0.5 ns of
# sign-off's worst. On revision B's released layout this was 0.006 ns for
# setup at the slow corner and 0.002 ns for hold at the fast corner (runs
# record "Revision C correlation"). The nets routed again after sizing can
# slow a path near the floor, so each round is extracted and checked
# against the targets before it is taken.
C_RECOVER_SETUP_TARGET ?= 0.044
C_RECOVER_HOLD_TARGET  ?= 0
C_RECOVER_SETUP_SPREAD ?= 0.006
C_RECOVER_HOLD_SPREAD  ?= 0.002
C_RECOVER_SETUP_FLOOR  ?= $(shell awk 'BEGIN { print $(C_RECOVER_SETUP_TARGET) + $(C_RECOVER_SETUP_SPREAD) }')
C_RECOVER_HOLD_FLOOR   ?= $(shell awk 'BEGIN { print $(C_RECOVER_HOLD_TARGET) + $(C_RECOVER_HOLD_SPREAD) }')

# Recovery settings
# A smaller drive must leave C_RECOVER_LIMIT_MARGIN percent of its slew and
# capacitance limits free, for the wires routed again. A round whose
# extracted result misses a target or a limit is sized again from the
# closed database with the resized cells on the misses left alone.
C_RECOVER_INPUT        ?= $(C_CLOSE)/6_final
C_RECOVER               = $(C_FLOW_WORK)/results/ihp-sg13g2/bragg/revision_c_recover
C_RECOVER_PASSES       ?= 4
C_RECOVER_ROUNDS       ?= 3
C_RECOVER_LIMIT_MARGIN ?= 10
C_RECOVER_TREE_PORTS   ?= rst_n scan_en test_mode
C_RECOVER_TREE_CELLS   ?= u_reset_sync.*
C_RECOVER_MIN_LAYER    ?= Metal2
C_RECOVER_MAX_LAYER    ?= Metal5

C_RECOVER_SESSION = RECOVER_SLOW_LIBS="$(ECO_SLOW_LIBS)" RECOVER_FAST_LIBS="$(ECO_FAST_LIBS)" \
	RECOVER_TYP_LIBS="$(C_TYP_LIBS)" RECOVER_REVISION=$(ECO_REVISION) RECOVER_KIT_CELLS=$(ECO_KIT)/kit_cells.tcl \
	RECOVER_FUNC_SDC="$(C_LAYOUT_FUNC_SDC)" RECOVER_SHIFT_SDC="$(C_LAYOUT_SHIFT_SDC)" \
	RECOVER_TREE_PORTS="$(C_RECOVER_TREE_PORTS)" RECOVER_TREE_CELLS="$(C_RECOVER_TREE_CELLS)" \
	RECOVER_THREADS=$(C_RECOVER_THREADS) RECOVER_OUT=$(C_RECOVER)

C_RECOVER_RUN = $(PNR_EXE) -exit -no_init -threads $(C_RECOVER_THREADS) $(CURDIR)/flow/revision_c/recovery.tcl

C_RECOVER_SIZE = $(C_RECOVER_SESSION) RECOVER_STAGE=size RECOVER_NAME=6_trial RECOVER_ODB=$(C_RECOVER_INPUT).odb \
	RECOVER_SPEF_SLOW=$(C_RECOVER)/start_slow.spef RECOVER_SPEF_FAST=$(C_RECOVER)/start_fast.spef \
	RECOVER_SPEF_TYP=$(C_RECOVER)/start_nominal.spef RECOVER_REFUSED=$(C_RECOVER)/refused.txt \
	RECOVER_SETUP_FLOOR=$(C_RECOVER_SETUP_FLOOR) RECOVER_HOLD_FLOOR=$(C_RECOVER_HOLD_FLOOR) \
	RECOVER_LIMIT_MARGIN=$(C_RECOVER_LIMIT_MARGIN) RECOVER_PASSES=$(C_RECOVER_PASSES) \
	RECOVER_FILL_CELLS="$(ECO_FILL)" RECOVER_MIN_LAYER=$(C_RECOVER_MIN_LAYER) RECOVER_MAX_LAYER=$(C_RECOVER_MAX_LAYER)

C_RECOVER_CHECK = $(C_RECOVER_SESSION) RECOVER_STAGE=check RECOVER_NAME=6_trial_check RECOVER_ODB=$(C_RECOVER)/6_trial.odb \
	RECOVER_SPEF_SLOW=$(C_RECOVER)/6_trial_slow.spef RECOVER_SPEF_FAST=$(C_RECOVER)/6_trial_fast.spef \
	RECOVER_SPEF_TYP=$(C_RECOVER)/6_trial_nominal.spef RECOVER_CHANGES=$(C_RECOVER)/6_trial.changes \
	RECOVER_SETUP_TARGET=$(C_RECOVER_SETUP_TARGET) RECOVER_HOLD_TARGET=$(C_RECOVER_HOLD_TARGET)

.PHONY: c-recover c-recover-test

# Extract the closed database
$(C_RECOVER)/start_nominal.spef: $(C_RECOVER_INPUT).def
	mkdir -p $(C_RECOVER)
	$(call c_extract,$<,$(C_RECOVER)/start) || { tail -20 $(C_RECOVER)/start_extract.log; exit 1; }

# Size down, route, extract and check, in rounds
# The result is named 6_final only once its extracted timing passes, so
# that make never takes a failed round for a result. The stage goes ahead
# of the GDS merge with C_FINAL_STAGE = c-recover and C_FINAL_DIR =
# $(C_RECOVER).
$(C_RECOVER)/6_final.def: $(C_RECOVER)/start_nominal.spef $(CURDIR)/flow/revision_c/recovery.tcl | eco-cells
	@test -n "$(PNR_EXE)" || { echo "recover: PNR_EXE is not set"; exit 1; }
	rm -f $(C_RECOVER)/6_final.* $(C_RECOVER)/6_final_* $(C_RECOVER)/6_trial*
	: > $(C_RECOVER)/refused.txt
	@for round in $$(seq 1 $(C_RECOVER_ROUNDS)); do \
		echo "recover: round $$round, floors of setup $(C_RECOVER_SETUP_FLOOR) ns and hold $(C_RECOVER_HOLD_FLOOR) ns"; \
		$(C_RECOVER_SIZE) $(C_RECOVER_RUN) > $(C_RECOVER)/size_$$round.log 2>&1 \
			|| { tail -30 $(C_RECOVER)/size_$$round.log; exit 1; }; \
		grep '^recover:' $(C_RECOVER)/size_$$round.log; \
		$(call c_extract,$(C_RECOVER)/6_trial.def,$(C_RECOVER)/6_trial) \
			|| { tail -20 $(C_RECOVER)/6_trial_extract.log; exit 1; }; \
		status=0; $(C_RECOVER_CHECK) $(C_RECOVER_RUN) > $(C_RECOVER)/check_$$round.log 2>&1 || status=$$?; \
		grep '^recover:' $(C_RECOVER)/check_$$round.log; \
		if [ $$status -eq 0 ]; then \
			mv $(C_RECOVER)/6_trial.odb $(C_RECOVER)/6_final.odb && mv $(C_RECOVER)/6_trial.v $(C_RECOVER)/6_final.v && \
			mv $(C_RECOVER)/6_trial.changes $(C_RECOVER)/6_final.changes && \
			mv $(C_RECOVER)/6_trial_units.csv $(C_RECOVER)/6_final_units.csv && \
			mv $(C_RECOVER)/6_trial_check_units.csv $(C_RECOVER)/6_final_check_units.csv && \
			for corner in slow fast nominal; do \
				mv $(C_RECOVER)/6_trial_$$corner.spef $(C_RECOVER)/6_final_$$corner.spef || exit 1; done && \
			cp $(C_RECOVER_INPUT).sdc $(C_RECOVER)/6_final.sdc && \
			mv $(C_RECOVER)/6_trial.def $(C_RECOVER)/6_final.def; \
			exit $$?; \
		fi; \
		test -s $(C_RECOVER)/6_trial_check_refused.txt || { echo "recover: FAIL no resized cell to leave alone"; exit 1; }; \
		cat $(C_RECOVER)/6_trial_check_refused.txt >> $(C_RECOVER)/refused.txt; \
	done; \
	echo "recover: FAIL the extracted result still misses after $(C_RECOVER_ROUNDS) rounds"; exit 1

c-recover: $(C_RECOVER)/6_final.def

# Show the recovery refusing a SPEF with one net taken out
c-recover-test: $(C_RECOVER)/start_nominal.spef | eco-cells
	mkdir -p $(C_RECOVER)/case
	awk '!done && /^\*D_NET/ {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip {print}' \
		$(C_RECOVER)/start_fast.spef > $(C_RECOVER)/case/one_net_less.spef
	status=0; $(C_RECOVER_SIZE) RECOVER_OUT=$(C_RECOVER)/case RECOVER_SPEF_FAST=$(C_RECOVER)/case/one_net_less.spef \
		RECOVER_REFUSED= $(C_RECOVER_RUN) > $(C_RECOVER)/case/run.log 2>&1 || status=$$?; test $$status -eq 1
	grep -E "recover: FAIL one_net_less.spef holds [0-9]+ of the [0-9]+ routed nets" $(C_RECOVER)/case/run.log
	@echo "test: the recovery refused a SPEF without one of the database's nets"

# Amrum-SPF kit-update ECO

.PHONY: eco-kit eco-counts signoff-eco signoff-eco-level eco-clock-report eco-scan-sim ci-early-eco handoff-eco

# The ECO starts from the frozen database of the first closure and writes into a folder of its own
# A FROZEN_DATABASE other than this build's final.odb is taken as it stands.
FROZEN_DATABASE ?= $(BUILD_DIR)/final.odb
ECO_BUILD_DIR ?= build/$(DESIGN)_eco
ECO_KIT_UPDATE_DIR := $(ECO_BUILD_DIR)/kit_update
ECO_STAMPS := $(ECO_BUILD_DIR)/stamps
ECO_FILES := $(addprefix $(ECO_BUILD_DIR)/final.,odb def v spef gds)
ECO_THREADS ?= 12

eco-kit: $(ECO_FILES)

# Stage inputs, judged by content
ECO_KIT_INPUTS := $(FROZEN_DATABASE) $(KIT_UPDATE_FILES) $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) \
                  flow/lib/eco_kit.tcl flow/lib/eco_swap.tcl flow/lib/kit_update_extract.tcl flow/lib/stream_gds.py

$(ECO_STAMPS)/eco_kit.hash: FORCE $(KIT_UPDATE_FILES) $(if $(filter $(BUILD_DIR)/final.odb,$(FROZEN_DATABASE)),$(BUILD_DIR)/final.gds)
	@mkdir -p $(@D)
	@sha256sum $(sort $(ECO_KIT_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Replace the banned cells and repair on the kit update's extraction
# The kit update's files are copied into the ECO folder, where sign-off reads the extraction rules.
# With ECO_KIT_ROUTE=0 an ECO that needs new or resized cells stops before its detailed route,
# which takes most of the machine's memory, and writes no database.
$(ECO_FILES) &: $(ECO_STAMPS)/eco_kit.hash
	@mkdir -p $(ECO_BUILD_DIR)/logs $(ECO_KIT_UPDATE_DIR)
	cp $(KIT_UPDATE_FILES) $(ECO_KIT_UPDATE_DIR)
	BUILD_DIR=$(ECO_BUILD_DIR) FROZEN_DATABASE=$(FROZEN_DATABASE) KIT_UPDATE_DIR=$(ECO_KIT_UPDATE_DIR) ECO_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) flow/lib/eco_kit.tcl 2>&1 | tee $(ECO_BUILD_DIR)/logs/eco_kit.log | $(PROGRESS)

# Count the instances that the ECO changed and those that the kit update bans
# ECO_DATABASE picks another database; ECO_CHANGE_LIMIT_PCT defaults to the specification's 15%.
ECO_DATABASE ?= $(ECO_BUILD_DIR)/final.odb
eco-counts: $(ECO_DATABASE) $(FROZEN_DATABASE)
	@mkdir -p $(ECO_BUILD_DIR)/reports
	FROZEN_DATABASE=$(FROZEN_DATABASE) ECO_DATABASE=$(ECO_DATABASE) BANNED_CELLS=$(ECO_KIT_UPDATE_DIR)/banned_cells.txt \
	    openroad -no_init -exit scripts/eco_counts.tcl 2>&1 | tee $(ECO_BUILD_DIR)/reports/eco_counts.rpt | grep '^eco_counts'

# Measure the core clock of the ECO database on the kit update's extraction, one session a corner
# The limits are the specification's (insertion at most 350 ps, skew at most 80 ps); the guard
# band of the first closure is reported beside them.
eco-clock-report: $(ECO_FILES)
	@mkdir -p $(ECO_BUILD_DIR)/reports
	@status=0; for corner in SS TT FF; do \
	    DATABASE=$(ECO_BUILD_DIR)/final.odb SPEF=$(ECO_BUILD_DIR)/final.spef KIT_UPDATE_DIR=$(ECO_KIT_UPDATE_DIR) CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	        | tee $(ECO_BUILD_DIR)/reports/clock_$$corner.rpt | grep '^clock_report' || status=1; \
	done; exit $$status

# Shift a pattern through every chain of the ECO database
# The ECO keeps the chains' order, so the frozen level's chain list serves.
eco-scan-sim: $(ECO_FILES)
	@mkdir -p $(ECO_BUILD_DIR)/logs
	scripts/scan_shift_sim --database $(ECO_BUILD_DIR)/final.odb --chains $(BUILD_DIR)/reports/scan_chains.txt \
	    --work $(ECO_BUILD_DIR)/scan_sim 2>&1 | tee $(ECO_BUILD_DIR)/logs/scan_sim.log

# Sign off the ECO level with its own checks beside it
# make signoff runs this once the frozen level's database is written, beside that level's sign-off.
ECO_PROJECT_CHECKS := eco-counts eco-clock-report eco-scan-sim
signoff-eco-level: $(ECO_FILES)
	$(MAKE) --no-print-directory -k -j $(words signoff-eco $(ECO_PROJECT_CHECKS)) signoff-eco $(ECO_PROJECT_CHECKS)

# Sign off the ECO level
# make signoff passes its own arguments (--record, and --release for a release run).
ECO_SIGNOFF_ARGS ?=
signoff-eco: $(ECO_FILES)
	@mkdir -p $(ECO_BUILD_DIR)/logs
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) -D eco=$(ECO_BUILD_DIR) $(ECO_SIGNOFF_ARGS) \
	    2>&1 | tee $(ECO_BUILD_DIR)/logs/signoff.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO_BUILD_DIR)/logs/signoff.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(ECO_BUILD_DIR)/logs/signoff.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (OPEN|PASS)(\ |$$) ]]

# Judge the ECO level's constraints and taps on this level's placed database, for CI
# The ECO level's corners name the kit update's extraction rules, which are written here first.
ci-early-eco: $(BUILD_DIR)/4_place.odb $(KIT_UPDATE_FILES)
	@mkdir -p $(ECO_KIT_UPDATE_DIR) $(CI_SIGNOFF_DIR)
	cp $(KIT_UPDATE_FILES) $(ECO_KIT_UPDATE_DIR)
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) -D eco=$(ECO_BUILD_DIR) --early $< \
	    --out $(CI_SIGNOFF_DIR)/early_eco 2>&1 | tee $(CI_SIGNOFF_DIR)/early_eco.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(CI_SIGNOFF_DIR)/early_eco.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(CI_SIGNOFF_DIR)/early_eco.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (PARTIAL|OPEN|PASS)(\ |$$) ]]

# Write the ECO level's hand-off views
# Its extraction is the kit update's, so its SPEF and timing models carry the new capacitance.
handoff-eco: $(ECO_FILES)
	$(MAKE) --no-print-directory handoff-level HANDOFF_DATABASE=$(ECO_BUILD_DIR)/final.odb HANDOFF_DIR=$(ECO_BUILD_DIR)/handoff

# Amrum-SPF kit-update ECO

.PHONY: eco-kit eco-counts signoff-eco

# The ECO starts from the frozen database of the first closure and writes into a folder of its own
# A FROZEN_DATABASE other than this build's final.odb is taken as it stands.
FROZEN_DATABASE ?= $(BUILD_DIR)/final.odb
ECO_BUILD_DIR ?= build/$(DESIGN)_eco
ECO_KIT_UPDATE_DIR := $(ECO_BUILD_DIR)/kit_update
ECO_STAMPS := $(ECO_BUILD_DIR)/stamps
ECO_FILES := $(addprefix $(ECO_BUILD_DIR)/final.,odb def v spef gds)
ECO_THREADS ?= 4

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

# Sign off the ECO level
ECO_SIGNOFF_ARGS ?=
signoff-eco: $(ECO_FILES)
	@mkdir -p $(ECO_BUILD_DIR)/logs
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) -D eco=$(ECO_BUILD_DIR) $(ECO_SIGNOFF_ARGS) \
	    2>&1 | tee $(ECO_BUILD_DIR)/logs/signoff.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(ECO_BUILD_DIR)/logs/signoff.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(ECO_BUILD_DIR)/logs/signoff.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (OPEN|PASS)(\ |$$) ]]

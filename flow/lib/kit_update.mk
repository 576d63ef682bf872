# Amrum-SPF kit update and what-if timing

.PHONY: kit-update whatif

# make signoff runs the what-if timing with its own checks
PROJECT_CHECKS += whatif

KIT_UPDATE_DIR := $(BUILD_DIR)/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/banned_cells.txt
PLATFORM_RC := $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

kit-update: $(KIT_UPDATE_FILES)

# Write the scaled RC settings and extraction rules, and list the banned cells
$(KIT_UPDATE_FILES) &: flow/lib/kit_update.tcl flow/lib/kit_update_cells.tcl $(SETUP) $(PLATFORM_RC)
	@mkdir -p $(LOGS)
	tclsh flow/lib/kit_update.tcl 2>&1 | tee $(LOGS)/kit_update.log

# Time a routed database on the kit update's extraction
# Setup is timed at SS, insertion and skew at every corner, and clock-pin slew is judged at TT,
# each in a session of its own. Every step runs, and the target fails afterwards if one of them
# missed a limit of the specification. Misses of the guard band alone do not fail it.
WHATIF_DATABASE ?= $(BUILD_DIR)/final.odb
WHATIF_DIR := $(BUILD_DIR)/whatif

$(WHATIF_DIR)/whatif.spef: $(WHATIF_DATABASE) $(KIT_UPDATE_FILES) flow/lib/kit_update_extract.tcl
	@mkdir -p $(WHATIF_DIR)
	EXTRACT_DB=$(WHATIF_DATABASE) EXTRACT_SPEF=$@ KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) \
	    $(OPENROAD) flow/lib/kit_update_extract.tcl 2>&1 | tee $(WHATIF_DIR)/extract.log | $(PROGRESS)

whatif: $(WHATIF_DIR)/whatif.spef
	@status=0; \
	WHATIF_DB=$(WHATIF_DATABASE) WHATIF_SPEF=$< $(OPENROAD) flow/lib/whatif_timing.tcl 2>&1 \
	    | tee $(WHATIF_DIR)/setup_SS.rpt | grep '^whatif' || status=1; \
	grep -q '^whatif: setup .*limit 0 ps met' $(WHATIF_DIR)/setup_SS.rpt || status=1; \
	for corner in SS TT FF; do \
	    DATABASE=$(WHATIF_DATABASE) SPEF=$< KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	        | tee $(WHATIF_DIR)/clock_$$corner.rpt | grep '^clock_report' || status=1; \
	done; \
	! grep -q '^clock_report: .* clock-pin slew .* at TT, .*limit [0-9.]* ps missed' $(WHATIF_DIR)/clock_TT.rpt || status=1; \
	echo "whatif: reports in $(WHATIF_DIR)"; \
	exit $$status

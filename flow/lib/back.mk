# Amrum-SPF clock tree, routing and final views

.PHONY: cts groute route eco finish clock-report picture

cts: $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
finish: $(BUILD_DIR)/final.gds

# Stage inputs, judged by content
CTS_INPUTS    := $(BUILD_DIR)/4_place.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl flow/lib/scan_restitch.tcl flow/lib/scan_procs.tcl
GROUTE_INPUTS := $(BUILD_DIR)/5_cts.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/groute.tcl
ROUTE_INPUTS  := $(BUILD_DIR)/6_groute.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/route.tcl
ECO_INPUTS    := $(BUILD_DIR)/7_route.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/eco.tcl flow/lib/eco_swap.tcl \
                 flow/lib/extract.tcl flow/lib/kit_update_extract.tcl $(KIT_UPDATE_FILES) $(STAMPS)/eco_mode.txt
FINISH_INPUTS := $(BUILD_DIR)/7_eco.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/finish.tcl flow/lib/stream_gds.py flow/lib/layout_png.py

# Build each stage's database before hashing it for the next
$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb
$(STAMPS)/groute.hash: $(BUILD_DIR)/5_cts.odb
$(STAMPS)/route.hash: $(BUILD_DIR)/6_groute.odb
$(STAMPS)/eco.hash: $(BUILD_DIR)/7_route.odb $(KIT_UPDATE_FILES) $(STAMPS)/eco_mode.txt

# Record whether the ECO stage keeps its swaps alone (make ... ECO_SWAPS_ONLY=1), so that the
# stage reruns when the setting changes
ECO_SWAPS_ONLY ?= 0
$(STAMPS)/eco_mode.txt: FORCE
	@mkdir -p $(@D)
	@echo "swaps_only=$(ECO_SWAPS_ONLY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/finish.hash: $(BUILD_DIR)/7_eco.odb

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log | $(PROGRESS)

$(BUILD_DIR)/6_groute.odb: $(STAMPS)/groute.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/groute.tcl 2>&1 | tee $(LOGS)/6_groute.log | $(PROGRESS)

$(BUILD_DIR)/7_route.odb: $(STAMPS)/route.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/route.tcl 2>&1 | tee $(LOGS)/7_route.log | $(PROGRESS)

# Repair the last design-rule and timing misses on the routed database, on extracted parasitics
# (the kit update's too, for setup)
$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.hash
	@mkdir -p $(LOGS)
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) ECO_SWAPS_ONLY=$(ECO_SWAPS_ONLY) $(OPENROAD) flow/lib/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log | $(PROGRESS)

$(BUILD_DIR)/final.gds: $(STAMPS)/finish.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(LOGS)/final.log | $(PROGRESS)

# Measure the core clock at each corner, one session a corner
# The final database is read with its own extraction. CLOCK_DATABASE picks another database,
# for example the tree's own, which is then extracted or estimated by the script.
CLOCK_DATABASE ?= $(BUILD_DIR)/final.odb
CLOCK_SPEF ?= $(if $(filter $(BUILD_DIR)/final.odb,$(CLOCK_DATABASE)),$(BUILD_DIR)/final.spef)
clock-report: $(CLOCK_DATABASE)
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; for corner in SS TT FF; do \
	    DATABASE=$(CLOCK_DATABASE) SPEF=$(CLOCK_SPEF) CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	        | tee $(BUILD_DIR)/reports/clock_$$corner.rpt | grep '^clock_report' || status=1; \
	done; exit $$status

# Draw the final layout with cells, signal metals and macro outlines
picture: $(BUILD_DIR)/final.gds
	$(OPENROAD) flow/lib/picture.tcl 2>&1 | tee $(LOGS)/picture.log | $(PROGRESS)

# Amrum-SPF version 2, a functional ECO on the kit-update level

.PHONY: v2-sources v2-synth

V2_BUILD_DIR ?= build/$(DESIGN)_v2
V2_SOURCE_DIR := $(V2_BUILD_DIR)/src
V2_STAMPS := $(V2_BUILD_DIR)/stamps
V2_DESIGN := $(V2_SOURCE_DIR)/design.json
V2_PATCHES := $(sort $(wildcard eco/*.patch))

v2-sources: $(V2_DESIGN)
v2-synth: $(V2_BUILD_DIR)/1_synth.v

# Stage inputs, judged by content
V2_SOURCES_INPUTS := $(V2_PATCHES) eco/v2_design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) \
                     tests/reset_x_tb.sv scripts/reset_sim

$(V2_STAMPS)/sources.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_SOURCES_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patch a copy of the released sources and generate the version-2 cases into it
# The released files stay as they are, so make still rebuilds the released levels exactly. The
# copy also holds the reset testbench and its script, which runs from the copy as its own tree.
$(V2_DESIGN): $(V2_STAMPS)/sources.hash
	rm -rf $(V2_SOURCE_DIR)
	mkdir -p $(V2_SOURCE_DIR)/tests $(V2_SOURCE_DIR)/scripts
	cp -r rtl tb model $(V2_SOURCE_DIR)
	cp tests/reset_x_tb.sv $(V2_SOURCE_DIR)/tests
	cp scripts/reset_sim $(V2_SOURCE_DIR)/scripts
	for patch in $(V2_PATCHES); do \
	    echo "v2-sources: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(V2_SOURCE_DIR) < $$patch || exit 1; \
	done
	python3 $(V2_SOURCE_DIR)/model/gen_cases.py
	python3 eco/v2_design.py --source-dir $(V2_SOURCE_DIR) --out $@

# Synthesize the patched RTL once as the reference of the ECO
# The flow's own script runs with its settings and dont_use list, which already bar the kit
# update's cells.
V2_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(V2_DESIGN)'))['files']))")
V2_SYNTH_INPUTS := $(V2_DESIGN) $(SETUP) flow/lib/synth.tcl

$(V2_STAMPS)/synth.hash: FORCE $(V2_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_SYNTH_INPUTS) $(V2_RTL_FILES)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(V2_BUILD_DIR)/1_synth.v: $(V2_STAMPS)/synth.hash
	@mkdir -p $(V2_BUILD_DIR)/logs
	@echo "v2-synth: $(words $(V2_RTL_FILES)) patched RTL files"
	BUILD_DIR=$(V2_BUILD_DIR) RTL_FILES="$(V2_RTL_FILES)" yosys -q -l $(V2_BUILD_DIR)/logs/1_synth.log -c flow/lib/synth.tcl

# Carry version 2 into the kit-update level's routed database, up to the repair on the global route
# The start is the kit-update level's final database with its extraction and the kit update's
# files beside it. V2_START_DIR picks another copy of that level.
.PHONY: v2-repair
V2_START_DIR ?= $(ECO_BUILD_DIR)
V2_START_FILES := $(addprefix $(V2_START_DIR)/,final.odb final.spef kit_update/setRC.tcl kit_update/rcx_patterns.rules kit_update/banned_cells.txt)
V2_REPAIR_FILES := $(addprefix $(V2_BUILD_DIR)/,eco_5_repair.odb eco_5_repair.v eco_5_repair.guide reports/eco_v2_route_nets.txt reports/scan_chains.txt)

v2-repair: $(V2_REPAIR_FILES)

# Stage inputs, judged by content
V2_REPAIR_INPUTS := $(V2_START_FILES) $(V2_BUILD_DIR)/1_synth.v $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) \
                    flow/lib/eco_v2.tcl flow/lib/eco_v2_procs.tcl flow/lib/eco_v2_shapes.tcl flow/lib/scan_procs.tcl flow/lib/eco_swap.tcl scripts/clock_report.tcl

$(V2_STAMPS)/repair.hash: FORCE $(V2_START_FILES) $(V2_BUILD_DIR)/1_synth.v
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_REPAIR_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the new and changed registers' cones, stitch, clock, place and repair
# Each step writes its own database (eco_1_cones to eco_5_repair) beside the results. The script
# run by hand with ECO_V2_FROM_STEP=N in its environment starts again from the database before
# step N, and with ECO_V2_TO_STEP=7 it ends after the clock check. The repair (step 8) runs in a
# session of its own, since it stops with EST-0104 in the session that placed and checked the clock.
V2_REPAIR_ENV = BUILD_DIR=$(V2_BUILD_DIR) START_DATABASE=$(V2_START_DIR)/final.odb START_SPEF=$(V2_START_DIR)/final.spef \
                KIT_UPDATE_DIR=$(V2_START_DIR)/kit_update REFERENCE_NETLIST=$(V2_BUILD_DIR)/1_synth.v

$(V2_REPAIR_FILES) &: $(V2_STAMPS)/repair.hash
	@mkdir -p $(V2_BUILD_DIR)/logs
	$(V2_REPAIR_ENV) ECO_V2_TO_STEP=7 $(OPENROAD) flow/lib/eco_v2.tcl 2>&1 | tee $(V2_BUILD_DIR)/logs/eco_v2.log | $(PROGRESS)
	$(V2_REPAIR_ENV) ECO_V2_FROM_STEP=8 $(OPENROAD) flow/lib/eco_v2.tcl 2>&1 | tee $(V2_BUILD_DIR)/logs/eco_v2_repair.log | $(PROGRESS)

# Route the changed nets alone with every other net held, then fill and extract
# The repaired database and its route list come from the stage above. The pin-access check and
# the route each run in a scratch session of their own, started from the database's DEF.
.PHONY: v2-route
V2_ROUTED_FILES := $(addprefix $(V2_BUILD_DIR)/eco_6_routed.,odb def spef)

v2-route: $(V2_ROUTED_FILES)

# Stage inputs, judged by content
V2_ROUTE_INPUTS := $(V2_BUILD_DIR)/eco_5_repair.odb $(V2_BUILD_DIR)/reports/eco_v2_route_nets.txt \
                   $(V2_START_DIR)/kit_update/setRC.tcl $(V2_START_DIR)/kit_update/rcx_patterns.rules \
                   $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/eco_v2_route.tcl flow/lib/eco_v2_route_scratch.tcl flow/lib/eco_v2_shapes.tcl flow/lib/eco_v2_procs.tcl flow/lib/eco_v2_mend.tcl \
                   flow/lib/eco_v2_nets.py flow/lib/kit_update_extract.tcl

$(V2_STAMPS)/route.hash: FORCE $(V2_REPAIR_FILES)
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_ROUTE_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(V2_ROUTED_FILES) &: $(V2_STAMPS)/route.hash
	@mkdir -p $(V2_BUILD_DIR)/logs
	BUILD_DIR=$(V2_BUILD_DIR) KIT_UPDATE_DIR=$(V2_START_DIR)/kit_update \
	    $(OPENROAD) flow/lib/eco_v2_route.tcl 2>&1 | tee $(V2_BUILD_DIR)/logs/eco_v2_route.log | $(PROGRESS)

# Repair setup and hold on the routed extraction by threshold-voltage swaps, and write the views
# A twin keeps the outline, the pin shapes and the wires, so no net is routed again and the
# routed extraction stays the timing's. The final SPEF is extracted again from the final database.
.PHONY: v2-timing
V2_ROUTE_FILES := $(addprefix $(V2_BUILD_DIR)/final.,odb def v spef gds)

v2-timing: $(V2_ROUTE_FILES)

# Stage inputs, judged by content
V2_TIMING_INPUTS := $(V2_ROUTED_FILES) $(V2_BUILD_DIR)/reports/eco_v2_changes.rpt $(V2_START_DIR)/kit_update/setRC.tcl $(V2_START_DIR)/kit_update/rcx_patterns.rules \
                    $(V2_START_DIR)/kit_update/banned_cells.txt $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) \
                    flow/lib/eco_v2_timing.tcl flow/lib/eco_swap.tcl flow/lib/kit_update_extract.tcl flow/lib/stream_gds.py

$(V2_STAMPS)/timing.hash: FORCE $(V2_ROUTED_FILES)
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_TIMING_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(V2_ROUTE_FILES) &: $(V2_STAMPS)/timing.hash
	@mkdir -p $(V2_BUILD_DIR)/logs
	BUILD_DIR=$(V2_BUILD_DIR) KIT_UPDATE_DIR=$(V2_START_DIR)/kit_update \
	    $(OPENROAD) flow/lib/eco_v2_timing.tcl 2>&1 | tee $(V2_BUILD_DIR)/logs/eco_v2_timing.log | $(PROGRESS)

# Draw the version-2 layout with the ECO's cells marked
.PHONY: v2-picture
v2-picture: $(V2_BUILD_DIR)/final.gds
	@mkdir -p $(V2_BUILD_DIR)/logs
	BUILD_DIR=$(V2_BUILD_DIR) $(OPENROAD) flow/lib/eco_v2_picture.tcl 2>&1 | tee $(V2_BUILD_DIR)/logs/eco_v2_picture.log | $(PROGRESS)

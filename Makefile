# Amrum-SPF build

DESIGN    := amrum_spf
BUILD_DIR ?= build/$(DESIGN)
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs
OPENROAD  := openroad -no_init -exit -threads 4
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export BUILD_DIR RTL_FILES
export TMPDIR := /tmp
SHELL := bash
.SHELLFLAGS := -o pipefail -c
PROGRESS := { grep --line-buffered -v -e '^\[WARNING' -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' || true; }

SETUP      := flow/$(DESIGN)/setup.tcl
OPENROAD_LIB := flow/lib/load.tcl flow/lib/checks.tcl flow/lib/reports.tcl
SDC_FILES  := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn global_place place ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_global_place.odb
place: $(BUILD_DIR)/4_place.odb

# Run the flow through global placement, which fails on unconstrained endpoints,
# unmatched constraint names, illegal macros and open supplies
ci-flow: global_place

# Stage inputs, judged by content
SYNTH_INPUTS        := $(RTL_FILES) $(SETUP) flow/lib/synth.tcl
FLOORPLAN_INPUTS    := $(BUILD_DIR)/1_synth.v $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl
PDN_INPUTS          := $(BUILD_DIR)/2_floorplan.odb $(SETUP) $(OPENROAD_LIB) flow/lib/pdn.tcl flow/$(DESIGN)/pdn.tcl
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/3_pdn.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/global_place.tcl flow/lib/scan_swap.tcl
PLACE_INPUTS        := $(BUILD_DIR)/4_1_global_place.odb $(SETUP) $(OPENROAD_LIB) $(SDC_FILES) flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/scan_procs.tcl

# Rewrite a stage's stamp only when the hash of its inputs changes, so that a stage
# reruns on new content and not on a new date
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build each stage's database before hashing it for the next
$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v
$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/global_place.hash: $(BUILD_DIR)/3_pdn.odb
$(STAMPS)/place.hash: $(BUILD_DIR)/4_1_global_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	yosys -q -l $(LOGS)/1_synth.log -c flow/lib/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log | $(PROGRESS)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log | $(PROGRESS)

$(BUILD_DIR)/4_1_global_place.odb: $(STAMPS)/global_place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(LOGS)/4_1_global_place.log | $(PROGRESS)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(LOGS)/4_place.log | $(PROGRESS)

clean-flow:
	rm -rf $(BUILD_DIR)

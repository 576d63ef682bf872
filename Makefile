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

.PHONY: all synth floorplan pdn global_place place ci ci-bench ci-flow ci-layout ci-early ci-reset-skew signoff signoff-run signoff-run-then-v2 clean-flow FORCE
.DELETE_ON_ERROR:

all: finish

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_global_place.odb
place: $(BUILD_DIR)/4_place.odb

# Run the flow through placement, which fails on unconstrained endpoints,
# unmatched constraint names, illegal macros and open supplies
# It ends after detailed placement because the scan chains are stitched there, and both the
# early sign-off and the floorplan check trace them.
ci-flow: place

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

# Run signoff and accept only the listed verdicts on its last line
# Arguments: signoff's options, its log, the verdicts allowed
SIGNOFF_JOBS ?= 4
define run_signoff
	@mkdir -p $(dir $(2))
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD_DIR) $(1) 2>&1 | tee $(2)
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(2) | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(2)}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ ($(3))(\ |$$) ]]
endef

# Continuous integration
# The bench checks and the early constraint check stop short of sign-off, so PARTIAL is their best verdict.
# The bench checks take about 19 minutes, most of it mutants, so they run beside the flow.
CI_SIGNOFF_DIR := build/signoff_ci
CI_BENCH_CHECKS := lock,design,bench,mutants,coverage
CI_JOBS ?= 2
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-bench ci-layout ci-reset-skew v2-clearance-test

# The reset skew test of both versions' RTL, about a minute each
ci-reset-skew:
	$(MAKE) --no-print-directory reset-skew-sim
	$(MAKE) --no-print-directory v2-reset-skew-sim

ci-layout: ci-flow
	$(MAKE) --no-print-directory -j 2 ci-early ci-early-eco
	$(MAKE) --no-print-directory -j 2 ci-early-v2 ci-bench-v2
	$(MAKE) --no-print-directory check-floorplan

ci-bench:
	$(call run_signoff,--only $(CI_BENCH_CHECKS) --out $(CI_SIGNOFF_DIR)/bench,$(CI_SIGNOFF_DIR)/bench.log,PARTIAL|OPEN|PASS)

ci-early: $(BUILD_DIR)/4_place.odb
	$(call run_signoff,--early $< --out $(CI_SIGNOFF_DIR)/early,$(CI_SIGNOFF_DIR)/early.log,PARTIAL|OPEN|PASS)

# Build to GDS and run every check
# PROJECT_CHECKS lists the project's own checks, which run beside signoff's, each to its end
# whether the others pass or not (make -k); make names each one that failed. Makefiles that add a
# check append its target to the list.
# All three databases are built first: the kit-update level (amrum_spf_eco) from this level's
# final database, and version 2 (amrum_spf_v2) from the kit-update level's. At most two whole
# runs then go side by side, because a third beside them, or a detailed route beside two, runs
# the machine out of memory. This level's run is followed by version 2's, and the kit-update
# level's goes beside them, each with its own checks.
# Where version 2's database cannot be built, the other two levels are still signed off, version
# 2 gets no sign-off run, and make signoff fails and says so.
PROJECT_CHECKS := clock-report check-floorplan
signoff: finish eco-kit
	@v2_built=1; \
	$(MAKE) --no-print-directory v2-eco || v2_built=0; \
	if [ $$v2_built = 1 ]; then first=signoff-run-then-v2; else first=signoff-run; fi; \
	status=0; \
	$(MAKE) --no-print-directory -k -j $(words signoff-run-then-v2 $(PROJECT_CHECKS) signoff-eco-level) \
	    $$first $(PROJECT_CHECKS) signoff-eco-level \
	    ECO_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" V2_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_JOBS=$(FULL_SIGNOFF_JOBS) || status=1; \
	if [ $$v2_built = 0 ]; then \
	    echo "signoff: version 2's database was not built (make v2-eco failed), so amrum_spf_v2 has no sign-off run"; \
	    status=1; \
	fi; \
	exit $$status

# Run this level's whole run, then version 2's with its checks, whether the first passed or not
signoff-run-then-v2:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory signoff-v2-level || status=1; \
	exit $$status

# Each level's whole run writes its figures to runs/signoff.csv, in rows of its own name
# Each takes six jobs; the project's checks beside them take a session or two each. RELEASE=1
# applies the release bars to both levels instead, where nothing may be open and the figures
# must lie within 2% of those recorded: signoff takes the record from a run of its own.
SIGNOFF_ARGS ?= $(if $(filter 1,$(RELEASE)),--release,--record)
FULL_SIGNOFF_JOBS ?= 6
signoff-run: SIGNOFF_JOBS = $(FULL_SIGNOFF_JOBS)
signoff-run:
	$(call run_signoff,$(SIGNOFF_ARGS),$(LOGS)/signoff.log,OPEN|PASS)

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/lib/kit_update.mk flow/lib/back.mk flow/lib/power.mk flow/lib/verify.mk flow/lib/handoff.mk flow/lib/eco_kit.mk flow/lib/eco_v2.mk flow/lib/eco_v2_signoff.mk flow/lib/eco_v2_checks.mk

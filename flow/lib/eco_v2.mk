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
V2_SOURCES_INPUTS := $(V2_PATCHES) eco/v2_design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))

$(V2_STAMPS)/sources.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(V2_SOURCES_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patch a copy of the released sources and generate the version-2 cases into it
# The released files stay as they are, so make still rebuilds the released levels exactly.
$(V2_DESIGN): $(V2_STAMPS)/sources.hash
	rm -rf $(V2_SOURCE_DIR)
	mkdir -p $(V2_SOURCE_DIR)/tests
	cp -r rtl tb model $(V2_SOURCE_DIR)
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

# Amrum-SPF version 2 sign-off, hand-off and continuous integration

.PHONY: v2-eco signoff-v2 signoff-v2-level handoff-v2 ci-bench-v2 ci-early-v2

V2_FILES := $(addprefix $(V2_BUILD_DIR)/final.,odb def v spef gds)
V2_KIT_UPDATE_DIR := $(V2_BUILD_DIR)/kit_update

v2-eco: $(V2_FILES)

# Copy the kit update's files, whose extraction rules sign-off reads at every corner
$(V2_KIT_UPDATE_DIR)/%: $(KIT_UPDATE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

V2_KIT_UPDATE_FILES := $(addprefix $(V2_KIT_UPDATE_DIR)/,$(notdir $(KIT_UPDATE_FILES)))

# Sign off version 2
# make signoff passes its own arguments (--record, and --release for a release run).
V2_SIGNOFF_ARGS ?=
signoff-v2: $(V2_FILES) $(V2_KIT_UPDATE_FILES) $(V2_DESIGN)
	@mkdir -p $(V2_BUILD_DIR)/logs
	signoff run signoff/$(DESIGN)_v2.toml -j $(SIGNOFF_JOBS) -D eco=$(ECO_BUILD_DIR) -D v2=$(V2_BUILD_DIR) $(V2_SIGNOFF_ARGS) \
	    2>&1 | tee $(V2_BUILD_DIR)/logs/signoff.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(V2_BUILD_DIR)/logs/signoff.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(V2_BUILD_DIR)/logs/signoff.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (OPEN|PASS)(\ |$$) ]]

# Write version 2's hand-off views
handoff-v2: $(V2_FILES)
	$(MAKE) --no-print-directory handoff-level HANDOFF_DATABASE=$(V2_BUILD_DIR)/final.odb HANDOFF_DIR=$(V2_BUILD_DIR)/handoff

# Check version 2's sources for CI: lock, design and bench on the patched copies
ci-bench-v2: $(V2_DESIGN) $(V2_KIT_UPDATE_FILES)
	signoff run signoff/$(DESIGN)_v2.toml -j $(SIGNOFF_JOBS) -D eco=$(ECO_BUILD_DIR) -D v2=$(V2_BUILD_DIR) \
	    --only lock,design,bench --out $(CI_SIGNOFF_DIR)/bench_v2 2>&1 | tee $(CI_SIGNOFF_DIR)/bench_v2.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(CI_SIGNOFF_DIR)/bench_v2.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(CI_SIGNOFF_DIR)/bench_v2.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (PARTIAL|OPEN|PASS)(\ |$$) ]]

# Judge version 2's constraints on its reference netlist, which CI does not place
ci-early-v2: $(V2_BUILD_DIR)/1_synth.v $(V2_KIT_UPDATE_FILES)
	@mkdir -p $(CI_SIGNOFF_DIR)
	signoff run signoff/$(DESIGN)_v2.toml -j $(SIGNOFF_JOBS) -D eco=$(ECO_BUILD_DIR) -D v2=$(V2_BUILD_DIR) --early $< \
	    --out $(CI_SIGNOFF_DIR)/early_v2 2>&1 | tee $(CI_SIGNOFF_DIR)/early_v2.log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(CI_SIGNOFF_DIR)/early_v2.log | tail -n 1); \
	echo "$@: $${verdict:-no verdict in $(CI_SIGNOFF_DIR)/early_v2.log}"; \
	[[ "$$verdict" =~ ^SIGNOFF\ (PARTIAL|OPEN|PASS)(\ |$$) ]]

# Sign off version 2 with its own checks beside it
# make signoff runs this after the first level's whole run, beside the kit-update level's.
V2_PROJECT_CHECKS ?=
signoff-v2-level: $(V2_FILES)
	$(MAKE) --no-print-directory -k -j $(words signoff-v2 $(V2_PROJECT_CHECKS)) signoff-v2 $(V2_PROJECT_CHECKS)

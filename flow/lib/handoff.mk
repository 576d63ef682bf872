# Amrum-SPF hand-off views

.PHONY: handoff handoff-level

# make handoff writes the views of every level: this level's here, and the kit-update level's
# (handoff-eco) and version 2's (handoff-v2) from their databases into their build folders' handoff/.
handoff: handoff-level handoff-eco handoff-v2

# Name the routed database to hand off
# HANDOFF_DATABASE and HANDOFF_DIR, set on the command line of handoff-level, pick another one.
HANDOFF_DATABASE ?= $(BUILD_DIR)/final.odb
HANDOFF_SPEF ?= $(HANDOFF_DATABASE:.odb=.spef)
HANDOFF_NETLIST ?= $(HANDOFF_DATABASE:.odb=.v)
HANDOFF_GDS ?= $(HANDOFF_DATABASE:.odb=.gds)
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func scan_shift

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
                 $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

handoff-level: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_DATABASE) in $(HANDOFF_DIR)"

# Copy the layout
# The finish stage writes the GDS in the same session as the database. The copy follows the
# database, because a rule on the GDS itself would run the flow up to it.
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DATABASE)
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@
	@echo "handoff: wrote $@"

# Copy the netlist
$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@"

# Give every corner the one extraction
# The kit's extraction rules describe a single interconnect corner, so SS, TT and FF share the
# same parasitics, as they do in sign-off.
$(HANDOFF_SPEFS): $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: wrote $@, the extraction of every corner"

# Write the abstract
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DATABASE) $(SETUP) flow/lib/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_OUT=$@ \
	    $(OPENROAD) flow/lib/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log | $(PROGRESS)

# Leave the driving cell out of the timing model's constraints
# write_timing_model counts the clock port's driving cell into every arc, and the top would then
# read hold about 25 ps better than flat timing does.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/$(DESIGN).model.sdc
$(HANDOFF_MODEL_SDC): constraints/$(DESIGN).func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@if grep -n 'set_driving_cell' $@; then echo "handoff: $@ still sets a driving cell"; exit 1; fi
	@echo "handoff: wrote $@, $$(( $$(wc -l < $<) - $$(wc -l < $@) )) line left out of $<"

# Write a timing model for each corner, each in a session of its own
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN).%.lib: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDC) \
                 constraints/$(DESIGN).crossings.sdc $(SETUP) flow/lib/handoff_model.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
	    HANDOFF_SDC="$(HANDOFF_MODEL_SDC) constraints/$(DESIGN).crossings.sdc" \
	    $(OPENROAD) flow/lib/handoff_model.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$*.log | $(PROGRESS)

# Write each mode's constraints
$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(DESIGN).%.sdc: $(HANDOFF_DATABASE) $(HANDOFF_SPEF) $(SDC_FILES) $(SETUP) \
                 flow/lib/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_MODE=$* HANDOFF_OUT=$@ \
	    $(OPENROAD) flow/lib/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log | $(PROGRESS)

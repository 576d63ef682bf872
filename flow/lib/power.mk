# Power grid and floorplan checks

.PHONY: ir-early bump-sources check-floorplan

# Estimate the static drop on the grid from the bump points
ir-early: $(BUILD_DIR)/3_pdn.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/ir_early.tcl 2>&1 | tee $(LOGS)/ir_early.log | $(PROGRESS)

# Write the bump points as signoff's power sources
bump-sources: $(BUILD_DIR)/3_pdn.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/write_sources.tcl 2>&1 | tee $(LOGS)/bump_sources.log | $(PROGRESS)

# Hold the placed design to the floorplan and scan targets
# The chains are stitched in detailed placement, so the check reads that stage's database.
check-floorplan: $(BUILD_DIR)/4_place.odb
	@mkdir -p $(LOGS)
	CHECK_DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log | $(PROGRESS)

# Scan shift and reset simulations

.PHONY: scan-sim reset-sim

# Shift a pattern through every chain of a stitched database
# SCAN_DATABASE picks another database, for example the final one.
SCAN_DATABASE ?= $(BUILD_DIR)/4_place.odb
scan-sim: $(SCAN_DATABASE)
	@mkdir -p $(LOGS)
	scripts/scan_shift_sim --database $(SCAN_DATABASE) --chains $(BUILD_DIR)/reports/scan_chains.txt \
	    --work $(BUILD_DIR)/scan_sim 2>&1 | tee $(LOGS)/scan_sim.log

# Reset the RTL from unknown flops and check the control outputs
reset-sim:
	@mkdir -p $(LOGS)
	scripts/reset_sim --work $(BUILD_DIR)/reset_sim 2>&1 | tee $(LOGS)/reset_sim.log

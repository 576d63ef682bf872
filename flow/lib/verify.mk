# Scan shift and reset simulations

.PHONY: scan-sim reset-sim

# Shift a pattern through every chain of a stitched database
# SCAN_DATABASE picks another database stitched after the tree, for example 5_cts.odb.
SCAN_DATABASE ?= $(BUILD_DIR)/final.odb
scan-sim: $(SCAN_DATABASE)
	@mkdir -p $(LOGS)
	scripts/scan_shift_sim --database $(SCAN_DATABASE) --chains $(BUILD_DIR)/reports/scan_chains.txt \
	    --work $(BUILD_DIR)/scan_sim 2>&1 | tee $(LOGS)/scan_sim.log

# Reset the RTL from unknown flops and check the control outputs
reset-sim:
	@mkdir -p $(LOGS)
	scripts/reset_sim --work $(BUILD_DIR)/reset_sim 2>&1 | tee $(LOGS)/reset_sim.log

# Run the bench's core reset cases with each synchronizer of rst_core_n a clk_core edge late
# RESET_SKEW_RTL_DIR names a folder whose files replace the RTL files of the same name, for a bad
# input such as tests/cases/split_reset_rtl.py writes.
RESET_SKEW_DIR ?= $(BUILD_DIR)/reset_skew
RESET_SKEW_RTL_DIR ?=
.PHONY: reset-skew-sim
reset-skew-sim:
	@mkdir -p $(RESET_SKEW_DIR)
	scripts/reset_sim --skew --work $(abspath $(RESET_SKEW_DIR)) \
	    $(if $(RESET_SKEW_RTL_DIR),--rtl-dir $(abspath $(RESET_SKEW_RTL_DIR))) 2>&1 | tee $(RESET_SKEW_DIR)/reset_skew.log

# Count cells by threshold voltage and the instances that the kit update bans
# CELL_DATABASE picks another database, for example the placed one.
CELL_DATABASE ?= $(BUILD_DIR)/final.odb
.PHONY: cell-report
cell-report: $(CELL_DATABASE)
	@mkdir -p $(BUILD_DIR)/reports
	CELL_DATABASE=$(CELL_DATABASE) openroad -no_init -exit scripts/cell_report.tcl 2>&1 \
	    | tee $(BUILD_DIR)/reports/cell_report.rpt | grep '^cell_report'

# Run the simulations and the cell report with the sign-off checks
PROJECT_CHECKS += scan-sim reset-sim reset-skew-sim cell-report

# Prove that the macros' outputs reach no chain while shifting
# The scan_shift constraints leave hold at the macros' write data untimed on that ground.
FANOUT_DATABASE ?= $(BUILD_DIR)/final.odb
.PHONY: shift-fanout
shift-fanout: $(FANOUT_DATABASE)
	@mkdir -p $(BUILD_DIR)/reports
	DATABASE=$(FANOUT_DATABASE) openroad -no_init -exit scripts/shift_macro_fanout.tcl 2>&1 \
	    | tee $(BUILD_DIR)/reports/shift_macro_fanout.rpt | grep '^shift_macro_fanout'
PROJECT_CHECKS += shift-fanout

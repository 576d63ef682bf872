# Amrum-SPF version 2, the project's own checks

.PHONY: v2-eco-counts v2-clock-report v2-scan-sim v2-cell-report v2-reset-sim v2-reset-skew-sim v2-clearance-test

# Name the inputs under check
# Another database, listing or RTL copy can be named, for example a bad input, with its reports
# written to V2_CHECK_DIR. The clock report takes the SPEF beside the database.
V2_CHECK_DATABASE ?= $(V2_BUILD_DIR)/final.odb
V2_CHECK_SPEF ?= $(V2_CHECK_DATABASE:.odb=.spef)
V2_CHECK_CHAINS ?= $(V2_BUILD_DIR)/reports/scan_chains.txt
V2_CHECK_RTL_DIR ?= $(V2_SOURCE_DIR)/rtl
V2_CHECK_DIR ?= $(V2_BUILD_DIR)

# Take the kit-update level as the start without making it a prerequisite
# Its files form one grouped target, so a prerequisite on any one of them can run the whole
# kit-update ECO again. The version-2 database already depends on it.
V2_START_DATABASE := $(ECO_BUILD_DIR)/final.odb

# Count the changed and banned instances and the rerouted nets against the start
# Fewer than 2% of the start's instances may be added, removed or resized, and only nets of new or
# changed cells rerouted. Both scripts run, and the target fails if either does.
V2_CHANGE_LIMIT_PCT := 2
v2-eco-counts: $(V2_CHECK_DATABASE)
	@mkdir -p $(V2_CHECK_DIR)/reports
	@echo "v2-eco-counts: $(V2_CHECK_DATABASE) against $(V2_START_DATABASE)"
	@status=0; \
	FROZEN_DATABASE=$(V2_START_DATABASE) ECO_DATABASE=$(V2_CHECK_DATABASE) BANNED_CELLS=$(ECO_KIT_UPDATE_DIR)/banned_cells.txt \
	    ECO_CHANGE_LIMIT_PCT=$(V2_CHANGE_LIMIT_PCT) openroad -no_init -exit scripts/eco_counts.tcl 2>&1 \
	    | tee $(V2_CHECK_DIR)/reports/eco_counts.rpt | grep '^eco_counts' || status=1; \
	START_DATABASE=$(V2_START_DATABASE) ECO_DATABASE=$(V2_CHECK_DATABASE) openroad -no_init -exit scripts/rerouted_nets.tcl 2>&1 \
	    | tee $(V2_CHECK_DIR)/reports/rerouted_nets.rpt | grep '^rerouted_nets' || status=1; \
	if [ $$status -eq 0 ]; then echo "v2-eco-counts: PASS"; else echo "v2-eco-counts: FAIL, see $(V2_CHECK_DIR)/reports"; fi; \
	exit $$status

# Measure the core clock on the kit update's extraction, one session a corner
# clock_report.tcl fails on insertion above 350 ps or skew above 80 ps. The clock-pin slew limit
# of 60 ps at TT is judged here from its report, because the new flops hang on leaves of their own.
# A SPEF is required: the script's own extraction of a routed database gave 89.4 ps of skew at TT
# on the kit-update level, whose SPEF gives 40.4 ps.
v2-clock-report: $(V2_CHECK_DATABASE)
	@mkdir -p $(V2_CHECK_DIR)/reports
	@test -f $(V2_CHECK_SPEF) || { echo "v2-clock-report: FAIL no SPEF $(V2_CHECK_SPEF)"; exit 1; }
	@status=0; for corner in SS TT FF; do \
	    echo "v2-clock-report: $(V2_CHECK_DATABASE) at $$corner"; \
	    DATABASE=$(V2_CHECK_DATABASE) SPEF=$(V2_CHECK_SPEF) KIT_UPDATE_DIR=$(ECO_KIT_UPDATE_DIR) CORNER=$$corner \
	        $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	        | tee $(V2_CHECK_DIR)/reports/clock_$$corner.rpt | grep '^clock_report' || status=1; \
	    grep -q "^clock_report: PASS at $$corner" $(V2_CHECK_DIR)/reports/clock_$$corner.rpt || status=1; \
	done; \
	report=$(V2_CHECK_DIR)/reports/clock_TT.rpt; \
	if ! grep -q '^clock_report: clk_core clock-pin slew .* at TT, .*limit [0-9.]* ps' $$report; then \
	    echo "v2-clock-report: FAIL no clock-pin slew figure at TT in $$report"; status=1; \
	elif grep -q '^clock_report: .* clock-pin slew .* at TT, .*limit [0-9.]* ps missed' $$report; then \
	    echo "v2-clock-report: FAIL clock-pin slew at TT over the 60 ps limit"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "v2-clock-report: PASS at SS, TT and FF"; else echo "v2-clock-report: FAIL"; fi; \
	exit $$status

# Shift a pattern through every chain with the listing that the ECO wrote
# The shift proves each listed flop in its place. Every scan flop of the netlist must also be
# listed, and every other flop must belong to a reset synchronizer, so that no new flop is left
# off the chains together with its line of the listing.
v2-scan-sim: $(V2_CHECK_DATABASE)
	@mkdir -p $(V2_CHECK_DIR)/logs
	@test -f $(V2_CHECK_CHAINS) || { echo "v2-scan-sim: FAIL no chain listing $(V2_CHECK_CHAINS)"; exit 1; }
	scripts/scan_shift_sim --database $(V2_CHECK_DATABASE) --chains $(V2_CHECK_CHAINS) \
	    --work $(V2_CHECK_DIR)/scan_sim 2>&1 | tee $(V2_CHECK_DIR)/logs/scan_sim.log
	@netlist=$(V2_CHECK_DIR)/scan_sim/netlist.v; \
	scan_flops=$$(grep -cE '^\s*SDFH' $$netlist); \
	listed=$$(awk 'NF == 2' $(V2_CHECK_CHAINS) | wc -l); \
	others=$$(grep -E '^\s*(ASYNC_)?DFF' $$netlist | grep -vcE '\\u_(core|in|hit|reg)_reset_sync\.'); \
	echo "v2-scan-sim: $$scan_flops scan flops in the netlist, $$listed listed, $$others other flops outside the reset synchronizers"; \
	if [ "$$scan_flops" -ne "$$listed" ] || [ "$$others" -ne 0 ]; then echo "v2-scan-sim: FAIL"; exit 1; fi; \
	echo "v2-scan-sim: PASS"

# Count cells by threshold voltage and the instances that the kit update bans
v2-cell-report: $(V2_CHECK_DATABASE)
	@mkdir -p $(V2_CHECK_DIR)/reports
	CELL_DATABASE=$(V2_CHECK_DATABASE) openroad -no_init -exit scripts/cell_report.tcl 2>&1 \
	    | tee $(V2_CHECK_DIR)/reports/cell_report.rpt | grep '^cell_report'

# Reset the patched RTL from unknown flops and check the control outputs
# The released script runs from the patched copy of the sources, as its own tree, so that it
# compiles the patched reset testbench, which expects version 2's ID and a STALL_CYCLES of 0.
# It takes the file of any name missing from the RTL folder from that tree's design description,
# whose paths do not resolve there, so every RTL file must be replaced.
v2-reset-sim: $(V2_DESIGN)
	@mkdir -p $(V2_CHECK_DIR)/logs
	@test -d $(V2_CHECK_RTL_DIR) || { echo "v2-reset-sim: FAIL no RTL folder $(V2_CHECK_RTL_DIR)"; exit 1; }
	$(V2_SOURCE_DIR)/scripts/reset_sim --rtl-dir $(abspath $(V2_CHECK_RTL_DIR)) --work $(abspath $(V2_CHECK_DIR))/reset_sim 2>&1 \
	    | tee $(V2_CHECK_DIR)/logs/reset_sim.log
	@replaced=$$(grep -c '^reset_sim: .* using ' $(V2_CHECK_DIR)/logs/reset_sim.log); \
	echo "v2-reset-sim: $$replaced of $(words $(RTL_FILES)) RTL files taken from $(V2_CHECK_RTL_DIR)"; \
	if [ "$$replaced" -ne $(words $(RTL_FILES)) ]; then echo "v2-reset-sim: FAIL"; exit 1; fi; \
	echo "v2-reset-sim: PASS"

# Run the patched bench's core reset cases with each synchronizer of rst_core_n a clk_core edge late
# Like v2-reset-sim, it runs from the patched copy and takes every RTL file from the RTL folder.
v2-reset-skew-sim: $(V2_DESIGN)
	@mkdir -p $(V2_CHECK_DIR)/logs
	@test -d $(V2_CHECK_RTL_DIR) || { echo "v2-reset-skew-sim: FAIL no RTL folder $(V2_CHECK_RTL_DIR)"; exit 1; }
	$(V2_SOURCE_DIR)/scripts/reset_sim --skew --rtl-dir $(abspath $(V2_CHECK_RTL_DIR)) --work $(abspath $(V2_CHECK_DIR))/reset_skew 2>&1 \
	    | tee $(V2_CHECK_DIR)/logs/reset_skew.log
	@replaced=$$(grep -c '^reset_sim: .* using ' $(V2_CHECK_DIR)/logs/reset_skew.log); \
	echo "v2-reset-skew-sim: $$replaced of $(words $(RTL_FILES)) RTL files taken from $(V2_CHECK_RTL_DIR)"; \
	if [ "$$replaced" -ne $(words $(RTL_FILES)) ]; then echo "v2-reset-skew-sim: FAIL"; exit 1; fi; \
	echo "v2-reset-skew-sim: PASS"

# make signoff runs these beside the level's sign-off
V2_PROJECT_CHECKS := v2-eco-counts v2-clock-report v2-scan-sim v2-cell-report v2-reset-sim v2-reset-skew-sim

# Test the check that keeps new cells clear of held wires against the kit's spacing rules
# The ECO's placement and the route stage's access check both rely on it, and the route never
# mends a fault between a held wire and a new cell. It needs no database and runs in CI.
# SHAPES_TCL names another copy of the procedures, such as a bad input.
v2-clearance-test:
	@mkdir -p $(V2_BUILD_DIR)/reports
	@set -o pipefail; openroad -no_init -exit tests/corner_spacing_test.tcl 2>&1 \
	    | tee $(V2_BUILD_DIR)/reports/corner_spacing_test.rpt | grep -e '^corner_spacing_test' -e 'TEST'

# Global routing

set stage_input $::env(BUILD_DIR)/5_cts.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set_dont_use $dont_use_cells

# Set the routing layers
# Signals take M2 and up, since M1 only reaches the cell pins. The clock nets' rule doubles their width and spacing on M5 to M7.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
set_global_routing_layer_adjustment M2-[lindex $signal_layers 1] 0.25

# Derate M6 by 5% only
# The grid's M5 to M8 via stacks already take a third of M6, and over the fragment banks M6 is
# the one horizontal layer left to the east lanes' capture outputs. At 25% it overflowed there.
set_global_routing_layer_adjustment M6 0.05

# Route globally
# The router fails on any overflow left after its congestion iterations.
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose

# Repair on global-route parasitics
# The detours around the table row and the long nets from the lane channels show only with
# routed wires. Setup keeps 30 ps and hold 12 ps, because r15's extraction read a chain hop's
# hold 9 ps worse than its global route. At 20 ps, 10,690 endpoints asked for buffers (n1). Design rules are repaired again after timing repair,
# which in trial g1 left up to 641 ps of slew on nets that the first pass had fixed. The repaired
# cells are then legalized and only their nets routed again.
# Slew keeps a 20% margin here, where the other stages keep 10%: on r20 a net of 37 loads whose
# slew came from its wire read 278 ps at its far pin on these parasitics and 338 ps extracted.
set groute_slew_margin 20
estimate_parasitics -global_routing
repair_design_rules $groute_slew_margin
repair_timing -setup -setup_margin 30 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_dont_use $dont_use_cells
repair_design_rules $groute_slew_margin
global_route -start_incremental

# Legalize the repaired cells
# repair_design puts a long net's buffers along its route, over a macro too, where the nearest
# row can lie beyond the legalizer's default reach of 500 sites and 100 rows: with the 20% slew
# margin, 3 of 137 buffers were left unplaced (DPL-0036). Over the seam of two lane macros a row
# lies up to 34 um to the side and 84 um below, so the reach is widened to 100 um.
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_repair.rpt
check_placement -verbose

# Check antennas
# ASAP7 has no antenna rules and no diode cell, so the check stands in for a repair.
check_antennas -report_file $report_dir/6_antennas.rpt

# Time on global-route parasitics
estimate_parasitics -global_routing
write_db $build_dir/6_groute.odb
report_stage 6_groute

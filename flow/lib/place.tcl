# Repair and detailed placement

set stage_input $::env(BUILD_DIR)/4_1_global_place.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
foreach sdc $sdc_func { read_constraints $sdc }
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Stitch the scan chains by flop location
source $scan_stitch_script
check_constraints

# Buffer the ports
# The scan enable is constant under case analysis, so buffer_ports would skip it. Both test inputs
# are released for the step.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
foreach sdc $sdc_func { read_constraints $sdc }

# Repair design rules on placement parasitics
repair_design_rules

# Repair setup
repair_timing -setup -skip_last_gasp

# Legalize
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# Time at the slow corner
estimate_parasitics -placement
check_constraints
write_db $build_dir/4_place.odb
report_stage 4_place

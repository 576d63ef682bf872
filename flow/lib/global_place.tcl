# Global placement

set stage_input $::env(BUILD_DIR)/3_pdn.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

# Swap flops for their scan twins
# The swap comes first, so that placement and sizing see the final flop sizes.
source $scan_swap_script
global_connect
check_supply_pins

# Read the functional constraints and refuse unconstrained logic
foreach sdc $sdc_func { read_constraints $sdc }
check_constraints

# Set the routing layers for signals
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Remove the synthesis buffers
# Repair after placement buffers the nets again from placed wire lengths.
remove_buffers

# Place without timing weights
# Timing-driven placement rebuffered every driver at its reweight point, in its virtual mode too,
# and that took most of its 19 minutes. Timing repair in the next stage meets the same paths in two.
global_placement -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right
estimate_parasitics -placement
check_macros

write_db $build_dir/4_1_global_place.odb
report_stage 4_1_global_place

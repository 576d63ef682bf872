# Power grid

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl

# Build the block's grid
source $pdn_script

# Check every supply
check_supplies $power_net $ground_net
write_db $build_dir/3_pdn.odb

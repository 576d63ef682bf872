# Extraction with the kit update's rules
# Run in a session of its own (EXTRACT_DB, EXTRACT_SPEF, KIT_UPDATE_DIR), because extraction drops
# the router's patches from the database it reads.

source flow/amrum_spf/setup.tcl
set_thread_count $thread_count
set kit_update_dir $::env(KIT_UPDATE_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Read one corner's Liberty for the command units that the layer values assume
source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs(TT) {
    read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# Extract with the scaled rules
# M8 and M9 carry only supply straps, but extraction stops without their resistance.
source $kit_update_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "kit_update_extract: wrote $::env(EXTRACT_SPEF) with $kit_update_dir/rcx_patterns.rules"

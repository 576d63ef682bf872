# Extract a database's parasitics into a SPEF
# Run in a session of its own (EXTRACT_DB, EXTRACT_SPEF), because extraction drops the router's
# patches from the database it reads, and a stage that goes on to route would inherit that.

source flow/amrum_spf/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# One corner's Liberty sets the command units that the platform's layer values assume
source $platform_dir/liberty_suppressions.tcl
foreach lib [lindex [array get cell_libs] 1] {
    read_liberty $lib
}
read_db $::env(EXTRACT_DB)

# M8 and M9 carry only supply straps, but extraction stops without their resistance.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

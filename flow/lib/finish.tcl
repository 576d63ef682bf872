# Final views

set stage_input $::env(BUILD_DIR)/7_eco.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }

# Write the database, DEF and netlist
# Extraction drops the router's patches, so these are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list FILLER* TAPCELL*] $build_dir/final.v

# Extract parasitics
# M8 and M9 carry only supply straps, but extraction stops without their resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Read the extraction back for each corner
# Annotated by extract_parasitics alone, the fast corner of r15's report read a hold slack of
# -37.2 ps where a session of its own read -1.0 ps.
foreach corner $corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_stage final

# Stream the GDS and draw the layout
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_ $tag _220121a.gds }]
exec klayout -zz -r flow/lib/stream_gds.py \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd def_file=$build_dir/final.def \
    -rd lef_files=[join $lefs ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd top=$design \
    -rd allow_empty=fakeram.* \
    -rd out_file=$build_dir/final.gds >@ stdout 2>@ stderr
exec klayout -zz -r flow/lib/layout_png.py \
    -rd gds_file=$build_dir/final.gds \
    -rd layer_properties=$platform_dir/KLayout/asap7.lyp \
    -rd out_file=$report_dir/layout.png >@ stdout 2>@ stderr

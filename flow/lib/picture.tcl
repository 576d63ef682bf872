# Layout picture

source flow/amrum_spf/setup.tcl
read_db $build_dir/final.odb

# List the macro outlines, which the GDS leaves empty
set boxes $report_dir/macro_boxes.txt
set handle [open $boxes w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $handle

# Draw the GDS
exec klayout -zz -r flow/lib/layout_picture.py \
    -rd gds_file=$build_dir/final.gds \
    -rd macro_boxes=$boxes \
    -rd out_file=$report_dir/layout_final.png >@ stdout 2>@ stderr

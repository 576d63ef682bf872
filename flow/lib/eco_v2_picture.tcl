# Version-2 layout picture with the ECO's cells marked

source flow/amrum_spf/setup.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]

# Write a list of instance outlines in microns
proc write_boxes {path insts} {
    set handle [open $path w]
    foreach inst $insts {
        set box [$inst getBBox]
        puts $handle [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
    close $handle
}

# List the macro outlines, which the GDS leaves empty, and the ECO's cells
# The ECO's cells are those that the level's frozen check excepts: the eco_v2_ prefix and the new
# registers, which keep the reference's names. The fill that the route placed is left out.
set macros {}
set marked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[string match eco_v2_FILLER_* $name]} {
        continue
    } elseif {[string match eco_v2_* $name] || [regexp {^u_stream_in\.stall\$|^u_regs\.(stall_seen|is_stall_cycles|stall_cycles)} $name]} {
        lappend marked $inst
    }
}
write_boxes $report_dir/macro_boxes.txt $macros
write_boxes $report_dir/eco_v2_cells.txt $marked
puts "eco_v2_picture: [llength $marked] cells of the ECO marked"

# Draw the GDS
exec klayout -zz -r flow/lib/layout_picture.py \
    -rd gds_file=$build_dir/final.gds \
    -rd macro_boxes=$report_dir/macro_boxes.txt \
    -rd marked_boxes=$report_dir/eco_v2_cells.txt \
    -rd out_file=$report_dir/layout_v2.png >@ stdout 2>@ stderr

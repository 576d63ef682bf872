# Routed-database ECO

set stage_input $::env(BUILD_DIR)/7_route.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set_dont_use $dont_use_cells
set_thread_count 8
set block [ord::get_db_block]

# Annotate extracted parasitics at each corner
# Extraction runs in a session of its own, since it drops the router's patches from the database
# that it reads: done in this session, it left the ECO's router 783,663 markers. The result is
# read back once for each corner: annotated by extract_parasitics alone, the fast corner of r15
# read a hold slack of -37.2 ps where a session of its own read -1.0 ps.
proc annotate_extracted {database name} {
    global build_dir corners
    set spef $build_dir/$name.spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef openroad -no_init -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
annotate_extracted $stage_input 7_eco_before
report_stage 7_eco_before

# Record every instance and its master before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout, then hold, then setup
# The earlier stages repair on estimated parasitics, so this round takes only what extraction
# shows beyond them. Hold takes the kit's HB delay cells, barred elsewhere, as in the earlier
# stages.
remove_fillers
global_route -start_incremental
repair_design_rules
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 15 -skip_last_gasp

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] new or resized cells"
set count_file [open $report_dir/7_eco_changes.txt w]
puts $count_file [llength $changed]
close $count_file

# Keep the routed database as it is when nothing changed
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
if {![llength $changed]} {
    global_route -end_incremental
    filler_placement $fillers
    write_db $build_dir/7_eco.odb
    set count_file [open $report_dir/7_eco_drc_count.txt w]
    puts $count_file 0
    close $count_file
    report_stage 7_eco
    exit
}

# Place only the changed cells
# Every other cell is locked around legalization, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route the changed cells' nets again, and those of their neighbours
# The changed cells' old wires end on pins that moved or no longer exist, so they are removed
# first. A new or wider cell can also take the access points of a neighbour's pin: on r15 the
# router then stopped on a net that the repair had not touched (DRT-1231, a pin without access
# point). So the nets of every cell within a micron of a changed cell, in its row and the rows
# beside it, are routed again too.
set touched [dict create]
set near [ord::microns_to_dbu 1.0]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set neighbours [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    set row [expr {[$box yMin] / $row_height}]
    foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $by_row $r]} continue
        foreach other [dict get $by_row $r] {
            set obox [$other getBBox]
            if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
            dict set neighbours [$other getName] $other
        }
    }
}
foreach inst [concat $changed [dict values $neighbours]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "eco: [dict size $neighbours] cells beside the changed ones"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco detailed route: $violations violations"

# Fill the rows again and tie the new cells to the supplies
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/7_eco.odb
set count_file [open $report_dir/7_eco_drc_count.txt w]
puts $count_file $violations
close $count_file
if {$violations} {
    puts "WARNING: the ECO's detailed route left $violations violations, listed in $report_dir/7_eco_drc.rpt"
}

# Time the result on its own extraction
annotate_extracted $build_dir/7_eco.odb 7_eco_after
report_stage 7_eco

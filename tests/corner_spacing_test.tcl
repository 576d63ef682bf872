# Test of the version-2 stages' clearance check between held wires and new cells
# The version-2 ECO keeps each new cell clear of the wires that keep their place
# (cell_wire_conflicts in flow/lib/eco_v2_shapes.tcl), and its route stage checks that again
# before it routes, since the router takes both as fixed and never mends a fault between them.
# This test builds a block with one scan flop and one held M2 wire beside the flop's highest M2
# shape, in turn at each of the placements below, and compares the check's verdict with the
# kit's rules: the plain spacing of 0.018 um where the two run side by side, the end-to-end
# spacing of 0.031 um in front of a line end (which the check also keeps to a shape up to
# 0.018 um aside), and the corner-to-corner spacing of 0.020 um (M2.S.6 in sign-off's drc) where
# they lie corner to corner. It prints CORNER SPACING TEST PASS or FAIL as its last line and exits 1 on a failure.

set failures 0
proc fail {text} {
    global failures
    puts "corner_spacing_test: FAIL $text"
    incr failures
}

if {[catch {
    set shapes_file [expr {[info exists ::env(SHAPES_TCL)] ? $::env(SHAPES_TCL) : "flow/lib/eco_v2_shapes.tcl"}]
    puts "corner_spacing_test: the check of $shapes_file"
    source $shapes_file
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
    set db [ord::get_db]
    set tech [$db getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set chip [odb::dbChip_create $db $tech]
    set block [odb::dbBlock_create $chip corner_spacing_test]
    set m2 [$tech findLayer M2]
    set master [$db findMaster SDFHx1_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master u_flop]
    $inst setOrient R0
    $inst setLocation [expr {10 * $dbu}] [expr {10 * $dbu}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block held_net]

    # The flop's M2 box with the highest top edge, the rightmost among those
    set top {}
    foreach item [cell_shapes $inst] {
        lassign $item layer x1 y1 x2 y2
        if {[$layer getName] ne "M2"} continue
        if {$top eq "" || $y2 > [lindex $top 3] || ($y2 == [lindex $top 3] && $x2 > [lindex $top 2])} {
            set top [list $x1 $y1 $x2 $y2]
        }
    }
    if {$top eq ""} {
        error "SDFHx1_ASAP7_75t_R has no M2 shape"
    }
    lassign $top box_x1 box_y1 box_x2 box_y2
    puts [format "corner_spacing_test: the flop's highest M2 box is %.3f %.3f %.3f %.3f um" \
        {*}[lmap value $top { expr {double($value) / $dbu} }]]

    # Placements of a 0.018 um wide, 0.2 um long M2 wire: {name gap_x gap_y verdict}, gaps in nm
    # from the box's top right corner to the wire's lower left corner; a negative gap_x puts the
    # wire's left end that far inside the box's extent, so that the two run side by side.
    set width [$m2 getWidth]
    set length [expr {round(0.2 * $dbu)}]
    set cases {
        {"corner to corner, 10 and 19 nm apart" 10 19 conflict}
        {"corner to corner, 19 and 10 nm apart" 19 10 conflict}
        {"corner to corner, 19 and 19 nm apart" 19 19 conflict}
        {"corner to corner, 10 and 20 nm apart" 10 20 clear}
        {"corner to corner, 32 and 10 nm apart" 32 10 clear}
        {"side by side, 17 nm apart" -50 17 conflict}
        {"side by side, 18 nm apart" -50 18 clear}
        {"end to end, 30 nm apart in line" 30 -18 conflict}
        {"end to end, 31 nm apart in line" 31 -18 clear}
    }
    foreach case $cases {
        lassign $case name gap_x gap_y verdict
        set gap_x [expr {round($gap_x * $dbu / 1000.0)}]
        set gap_y [expr {round($gap_y * $dbu / 1000.0)}]
        set left [expr {$box_x2 + $gap_x}]
        set bottom [expr {$box_y2 + $gap_y}]
        if {[set old [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $old
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $m2 ROUTED
        $encoder addPoint [expr {$left + $width / 2}] [expr {$bottom + $width / 2}]
        $encoder addPoint [expr {$left + $length - $width / 2}] [expr {$bottom + $width / 2}]
        $encoder end
        set drawn [lindex [wire_shapes [$net getWire]] 0]
        if {[lrange $drawn 2 end] ne [list $left $bottom [expr {$left + $length}] [expr {$bottom + $width}]]} {
            fail "$name: the wire was drawn as [lrange $drawn 2 end]"
            continue
        }
        set bin [expr {4 * $dbu}]
        set index [wire_index [list $net] {M2} $bin]
        set conflicts [cell_wire_conflicts $inst $index $bin]
        set seen [expr {[llength $conflicts] ? "conflict" : "clear"}]
        puts "corner_spacing_test: $name: $seen, expected $verdict"
        if {$seen ne $verdict} {
            fail "$name: the check found $seen"
        }
    }
} message]} {
    puts "corner_spacing_test: error: $message"
    incr failures
}

if {$failures} {
    puts "CORNER SPACING TEST FAIL ($failures)"
    exit 1
}
puts "CORNER SPACING TEST PASS"

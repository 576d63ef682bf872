# Bump feed points on M9

# Return the M9 points of a supply net under the bump pads of the chip's array.
# Bumps of each rail stand 40 um apart, and the two rails are offset by 20 um in x and y.
# A pad covers 16 um, and each bump is modelled as the 1.6 um squares of its own straps
# under the pad. The array is aligned so that every pad covers two straps of its net.
proc bump_points {net_name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bump_pitch 40.0
    set pad_size 16.0

    # Collect M9 and M8 straps
    foreach name {VDD VSS} {
        set straps($name,M9) {}
        set straps($name,M8) {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { continue }
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} { continue }
                lappend straps($name,$layer) [list \
                    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
            }
        }
        if {$straps($name,M9) eq {} || $straps($name,M8) eq {}} {
            error "no M8 or M9 straps on $name"
        }
    }

    # Anchor the VDD array between the first two VDD straps of each layer
    set first_x [lindex [lsort -real [lmap box $straps(VDD,M9) { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]] 0]
    set first_y [lindex [lsort -real [lmap box $straps(VDD,M8) { expr {([lindex $box 1] + [lindex $box 3]) / 2} }]] 0]
    set anchor_x [expr {$first_x + 2.5}]
    set anchor_y [expr {$first_y + 2.5}]
    if {$net_name eq "VSS"} {
        set anchor_x [expr {$anchor_x + $bump_pitch / 2}]
        set anchor_y [expr {$anchor_y + $bump_pitch / 2}]
    }

    # Place bumps whose centre lies on the core
    set core [$block getCoreArea]
    set core_x0 [expr {double([$core xMin]) / $units}]
    set core_y0 [expr {double([$core yMin]) / $units}]
    set core_x1 [expr {double([$core xMax]) / $units}]
    set core_y1 [expr {double([$core yMax]) / $units}]
    set points {}
    for {set x $anchor_x} {$x <= $core_x1} {set x [expr {$x + $bump_pitch}]} {
        if {$x < $core_x0} { continue }
        for {set y $anchor_y} {$y <= $core_y1} {set y [expr {$y + $bump_pitch}]} {
            if {$y < $core_y0} { continue }

            # Tile each strap under the pad with squares of the strap's width
            foreach box $straps($net_name,M9) {
                lassign $box x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                set width [expr {$x1 - $x0}]
                if {abs($centre - $x) >= $pad_size / 2} { continue }
                set low [expr {max($y - $pad_size / 2, $y0)}]
                set high [expr {min($y + $pad_size / 2, $y1)}]
                for {set point [expr {$low + $width / 2}]} {$point <= $high - $width / 2 + 1e-6} {set point [expr {$point + $width}]} {
                    lappend points [list [format %.3f $centre] [format %.3f $point]]
                }
            }
        }
    }
    return $points
}

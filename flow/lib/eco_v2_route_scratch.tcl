# Version-2 route of the changed nets

source flow/amrum_spf/setup.tcl
set_thread_count $::env(ROUTE_THREADS)
set route_dir $::env(ROUTE_DIR)
source flow/lib/eco_v2_shapes.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Read the start from the DEF that the stage wrote
# A session from the routed .odb is known to crash once its nets are reworked for the hold.
read_def $route_dir/start.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $route_dir/route_nets.txt]
set route_names [split [string trim [read $handle]] \n]
close $handle
set route_nets [dict create]
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_v2_scratch: net $name of the route list is not in the DEF"
    }
    dict set route_nets $name $net
}
puts "eco_v2_scratch: [dict size $route_nets] nets to route"

# Read the incremental global route's guides of the changed nets
read_guides $route_dir/route_nets.guide
set unguided {}
dict for {name net} $route_nets {
    if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "eco_v2_scratch: [llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}

# Return whether an instance terminal carries a signal
proc signal_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return 0
    }
    return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# Find the new cells and the cells on the changed nets
# New registers keep their reference names, so a cell counts as new when it has the ECO's prefix
# or when every one of its signal pins is on a changed net.
set on_route [dict create]
dict for {name net} $route_nets {
    foreach iterm [$net getITerms] {
        dict set on_route [[$iterm getInst] getName] [$iterm getInst]
    }
}
set new_cells [dict create]
dict for {name inst} $on_route {
    set all_changed 1
    foreach iterm [$inst getITerms] {
        if {[signal_pin $iterm] && ![dict exists $route_nets [[$iterm getNet] getName]]} {
            set all_changed 0
        }
    }
    if {$all_changed || [string match eco_v2_* $name]} {
        dict set new_cells $name $inst
    }
}

# In a mend round, the new cells are the gates that the round moved
# The other cells on its nets stand where the first route reached them, their other nets routed
# and now held.
if {[file exists $route_dir/moved_cells.txt]} {
    set handle [open $route_dir/moved_cells.txt]
    set moved_names [split [string trim [read $handle]] \n]
    close $handle
    set new_cells [dict create]
    foreach name $moved_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_v2_scratch: moved cell $name is not in the DEF"
        }
        dict set new_cells $name $inst
    }
    puts "eco_v2_scratch: mend round, [dict size $new_cells] moved gates taken as the new cells"
}

# Take the fill out of the scratch design
# Fillers carry only the supply rails on M1, which the grid draws as well.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}

# Find the cells beside the new cells, in their rows and the rows beside them
set reach [expr {round(2.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}
set beside [dict create]
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach other_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $by_row $other_row]} continue
        foreach other [dict get $by_row $other_row] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
            if {![dict exists $new_cells [$other getName]]} {
                dict set beside [$other getName] $other
            }
        }
    }
}
puts "eco_v2_scratch: [dict size $new_cells] new cells, [dict size $on_route] cells on the changed nets, [dict size $beside] existing cells beside the new ones, $fillers fillers taken out"

# Mark the route region: every guide of a changed net, widened by the margin, on a grid of bins
# The router works inside a net's guides and a worker's box around them, a few microns. Away from
# the region the scratch design keeps nothing, because the router's pin access of the whole die
# took 15 minutes.
set region_margin [expr {round(10.0 * $dbu)}]
set bin [expr {round(4.0 * $dbu)}]
array set region {}
dict for {name net} $route_nets {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set i [expr {([$box xMin] - $region_margin) / $bin}]} {$i <= ([$box xMax] + $region_margin) / $bin} {incr i} {
            for {set j [expr {([$box yMin] - $region_margin) / $bin}]} {$j <= ([$box yMax] + $region_margin) / $bin} {incr j} {
                set region($i,$j) 1
            }
        }
    }
}
set die [$block getDieArea]
set die_bins [expr {(([$die xMax] - [$die xMin]) / $bin + 1) * (([$die yMax] - [$die yMin]) / $bin + 1)}]
puts [format "eco_v2_scratch: route region of %d bins of 4 um, %.1f%% of the die" [array size region] \
    [expr {100.0 * [array size region] / $die_bins}]]

# Return whether a box touches the region, or with a clearance lies wholly inside it
proc in_region {x1 y1 x2 y2 {clearance ""}} {
    global region bin
    if {$clearance eq ""} {
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                if {[info exists region($i,$j)]} { return 1 }
            }
        }
        return 0
    }
    for {set i [expr {($x1 - $clearance) / $bin}]} {$i <= ($x2 + $clearance) / $bin} {incr i} {
        for {set j [expr {($y1 - $clearance) / $bin}]} {$j <= ($y2 + $clearance) / $bin} {incr j} {
            if {![info exists region($i,$j)]} { return 0 }
        }
    }
    return 1
}

# Return the pieces of a box that lie along the region, one bin beyond it at each end
# A box is cut along its longer side, bin by bin, where no bin across it lies in the region.
proc region_pieces {x1 y1 x2 y2} {
    global region bin
    set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
    if {$horizontal} {
        lassign [list $x1 $x2 $y1 $y2] low high across_low across_high
    } else {
        lassign [list $y1 $y2 $x1 $x2] low high across_low across_high
    }
    set pieces {}
    set first ""
    for {set i [expr {$low / $bin - 1}]} {$i <= $high / $bin + 1} {incr i} {
        set marked 0
        for {set j [expr {$across_low / $bin}]} {$j <= $across_high / $bin} {incr j} {
            if {[info exists region([expr {$horizontal ? "$i,$j" : "$j,$i"}])]} {
                set marked 1
                break
            }
        }
        if {$marked && $first eq ""} {
            set first $i
        } elseif {!$marked && $first ne ""} {
            lappend pieces [list [expr {max($low, ($first - 1) * $bin)}] [expr {min($high, ($i + 1) * $bin)}]]
            set first ""
        }
    }
    if {$first ne ""} {
        lappend pieces [list [expr {max($low, ($first - 1) * $bin)}] $high]
    }
    set boxes {}
    foreach piece $pieces {
        lassign $piece from to
        if {$from >= $to} continue
        lappend boxes [expr {$horizontal ? [list $from $y1 $to $y2] : [list $x1 $from $x2 $to]}]
    }
    return $boxes
}

# Keep the cells that touch the region
set kept_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr kept_cells
    } else {
        odb::dbInst_destroy $inst
    }
}

# Cut the grid's shapes to the region
# A rail's via array runs the width of the die, 6,903 cuts in one shape, so an array that leaves
# the region is split into single-cut vias and only those in the region are kept. Other shapes
# are cut back to the region bin by bin.
set kept_grid 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![in_region {*}$corners]} {
                odb::dbSBox_destroy $box
                continue
            }
            set pieces [region_pieces {*}$corners]
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq $corners} {
                incr kept_grid
            } elseif {[$box isVia]} {
                foreach cut [$box smashVia] {
                    if {[in_region [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]} {
                        incr kept_grid
                    } else {
                        odb::dbSBox_destroy $cut
                    }
                }
                odb::dbSBox_destroy $box
            } else {
                foreach piece $pieces {
                    odb::dbSBox_create $swire [$box getTechLayer] {*}$piece [$box getWireShapeType]
                }
                incr kept_grid [llength $pieces]
                odb::dbSBox_destroy $box
            }
        }
    }
}
puts "eco_v2_scratch: $kept_cells cells and $kept_grid grid shapes kept in the route region"

# Index the cells left by row
set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}

# Describe a cell's place: its neighbours in the row and any overlap
proc cell_place {inst} {
    global by_row row_height dbu
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set left ""
    set right ""
    set left_gap 1e12
    set right_gap 1e12
    set overlaps {}
    foreach other [dict get $by_row $row] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
            lappend overlaps [$other getName]
            continue
        }
        if {[$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < $left_gap} {
            set left_gap [expr {[$box xMin] - [$other_box xMax]}]
            set left [$other getName]
        }
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] < $right_gap} {
            set right_gap [expr {[$other_box xMin] - [$box xMax]}]
            set right [$other getName]
        }
    }
    set reason [format "%s (%s) at %.3f %.3f um, status %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getPlacementStatus]]
    if {[llength $overlaps]} {
        append reason ", overlaps [join $overlaps {, }]"
    }
    if {$left ne ""} {
        append reason [format ", %s %.3f um to the left" $left [expr {$left_gap / double($dbu)}]]
    }
    if {$right ne ""} {
        append reason [format ", %s %.3f um to the right" $right [expr {$right_gap / double($dbu)}]]
    }
    return $reason
}

set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]

# Check that no held wire comes too close to a new cell's pins or obstructions
# Both are fixed for the route, which therefore never mends a short or spacing fault between
# them; the ECO's placement keeps the new cells clear of held wires, and this checks it again.
if {$::env(ROUTE_STEP) eq "access"} {
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $route_nets [$net getName]] && [$net getWire] ne "NULL"} { lappend held_nets $net }
    }
    set index [wire_index $held_nets {M1 V1 M2 V2 M3} $bin]
    set crossings {}
    dict for {name inst} $new_cells {
        foreach wire [cell_wire_conflicts $inst $index $bin] {
            lassign $wire layer x1 y1 x2 y2 net
            lappend crossings [format "%s on %s at %.3f %.3f um is too close to %s" $net $layer \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [cell_place $inst]]
        }
    }
    foreach line $crossings {
        puts "eco_v2_scratch: held net $line"
    }
    if {[llength $crossings]} {
        error "eco_v2_scratch: [llength $crossings] held wire boxes come too close to new cells' pins or obstructions"
    }
    puts "eco_v2_scratch: no held wire comes too close to the pins or obstructions of the [dict size $new_cells] new cells"
}

# Hold every other net as obstructions
# Wire type FIXED and dont_touch do not stop the router from moving a net, so each held net's
# shapes in the region become obstructions of the same layers and boxes, which the router only
# avoids. Held as special wiring instead, the routed wires kept the LEF spacing to them but not the
# corner spacing, and sign-off's drc found M2.S.6 and M3.S.6 beside them. The held nets also leave
# their cell pins, because a net cut at the region's edge would otherwise have open pins for the
# router to join; the router sees those pins as blockages. The obstructions are read back and
# compared with the shapes. Each net's boxes are merged first (merge_boxes), so that no segment's
# end inside its own via or next segment reads as a line end: run r24's held route left 79 M2
# end-of-line keep-out markers, most of them against obstructions.
set held 0
set expected {}
set box_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set boxes {}
        foreach shape [wire_shapes $wire] {
            if {![in_region {*}[lrange $shape end-3 end]]} continue
            lappend boxes {*}[shape_boxes $shape]
        }
        incr box_count [llength $boxes]
        foreach box [merge_boxes $boxes] {
            odb::dbObstruction_create $block {*}$box
            lappend expected [list [[lindex $box 0] getName] {*}[lrange $box 1 end]]
        }
        odb::dbWire_destroy $wire
        incr held [expr {[llength $boxes] > 0}]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
}
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort $found] ne [lsort $expected]} {
    error "eco_v2_scratch: the obstructions read back differ from the [llength $expected] held shapes"
}
puts "eco_v2_scratch: $held held nets with wires in the region, their $box_count boxes merged into [llength $expected] obstructions, read back equal"

# Check the pin access of the cells left, with the held nets as they are for the route
# The access check and the route run in sessions of their own, each from the start DEF. This one
# reports every signal pin of the new cells, of the cells on the changed nets and of the cells
# beside the new ones, then ends.
if {$::env(ROUTE_STEP) eq "access"} {
    pin_access
    set checked 0
    set missing {}
    set report [open $route_dir/pin_access.rpt w]
    foreach group {new_cells on_route beside} {
        set group_pins 0
        dict for {name inst} [set $group] {
            foreach iterm [$inst getITerms] {
                if {![signal_pin $iterm]} continue
                incr group_pins
                set points [llength [$iterm getPrefAccessPoints]]
                puts $report "$group [$iterm getName] [[$iterm getNet] getName] $points"
                if {!$points} {
                    lappend missing "[$iterm getName] has no access point: [cell_place [$iterm getInst]]"
                }
            }
        }
        puts "eco_v2_scratch: pin access of $group_pins pins ($group)"
        incr checked $group_pins
    }
    close $report
    foreach line $missing {
        puts "eco_v2_scratch: $line"
    }
    if {[llength $missing]} {
        error "eco_v2_scratch: [llength $missing] of $checked pins have no access point, listed in $route_dir/pin_access.rpt"
    }
    puts "eco_v2_scratch: every one of $checked pins has an access point"
    exit
}

# Route the changed nets alone
set start [clock seconds]
utl::teeStringBegin
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
# The router also writes its markers every fourth iteration, so that a route stopped before its
# end leaves them to read.
set failed [catch {detailed_route -output_drc $route_dir/route_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $end_iteration -verbose 1} message]
set output [utl::teeStringEnd]
foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    set reason [expr {$iterm eq "NULL" ? "" : ": [cell_place [$iterm getInst]]"}]
    puts "eco_v2_scratch: the router found no access point for $pin$reason"
}
if {$failed} {
    error "eco_v2_scratch: detailed route failed: $message"
}
set violations [detailed_route_num_drvs]
puts "eco_v2_scratch: detailed route of [dict size $route_nets] nets took [expr {[clock seconds] - $start}] s, $violations violations"

# Check that every changed net is routed inside the region and no held net gained a wire
# Each routed shape must keep 5 um inside the region, so that nothing that the scratch design
# left out lay within its reach.
set unrouted {}
set outside {}
dict for {name net} $route_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {![in_region {*}[lrange $shape end-3 end] [expr {round(5.0 * $dbu)}]]} {
            lappend outside $name
            break
        }
    }
}
set gained 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $route_nets [$net getName]] && [$net getWire] ne "NULL"} {
        incr gained
    }
}
set handle [open $route_dir/route_result.txt w]
puts $handle "violations $violations"
puts $handle "unrouted [llength $unrouted]"
puts $handle "outside_region [llength $outside]"
puts $handle "held_with_wire $gained"
close $handle
if {[llength $unrouted] || [llength $outside] || $gained} {
    error "eco_v2_scratch: [llength $unrouted] changed nets without wires ([lrange $unrouted 0 9]),\
        [llength $outside] routed near the region's edge ([lrange $outside 0 9]), $gained held nets with a wire"
}
write_def $route_dir/routed.def
puts "eco_v2_scratch: wrote $route_dir/routed.def"

# Version-2 route of the changed nets

source flow/amrum_spf/setup.tcl
set_thread_count $thread_count
set route_dir $::env(ROUTE_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Read the start from its DEF
# A session that opens the routed .odb and makes its nets special crashes, so this one starts
# from the DEF that the stage wrote.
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
# the region the scratch design keeps nothing, so that the router's sweep of the die and its pin
# access stay small: with the whole die, pin access alone took 15 minutes and the first iteration
# grew past 24 GB for 12 nets.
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

set crop [expr {[info exists ::env(ROUTE_CROP)] ? $::env(ROUTE_CROP) : 1}]
if {$crop} {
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
set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
}

}

# Compute the pin access of the cells left
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
pin_access

# Describe why a pin may lack access: its cell's neighbours in the row and any overlap
proc access_reason {iterm} {
    global by_row row_height dbu
    set inst [$iterm getInst]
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

# Check that every signal pin of these cells has an access point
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
                lappend missing "[$iterm getName] has no access point: [access_reason $iterm]"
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

# Return a wire's shapes, one item each: segments and vias, then the router's patches
# The path iterator leaves out the patches (RECT in the DEF), so they are decoded from the wire,
# each relative to the point before it. The decoder cannot return a patch's offsets to Tcl, so
# they are read from the wire's data at the patch's index.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
            || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE
            || $opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
            lappend shapes [list box $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

# Return a special net's shapes in the same form
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list via $via {*}[$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend shapes [list box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# Hold every other net as special wiring without pins
# Wire type FIXED and dont_touch do not stop the router from moving a net, so each held net's
# shapes in the region become special wires, which it only avoids. The router still routes a
# special signal net that has pins (every held net gained a wire, and cut-off nets gave 143,591
# markers for 2 routed nets), so held nets also lose their cell pins here, which the router then
# avoids as blockages. The shapes are read back and compared.
set held 0
set held_shapes 0
set mismatched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {!$crop || [in_region {*}[lrange $shape end-3 end]]} {
                lappend shapes $shape
            }
        }
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    $net setSpecial
    if {![llength $shapes]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
        }
    }
    if {[lsort [special_shapes $net]] ne [lsort $shapes]} {
        lappend mismatched [$net getName]
    }
    incr held
    incr held_shapes [llength $shapes]
}
if {[llength $mismatched]} {
    error "eco_v2_scratch: [llength $mismatched] held nets lost shapes as special wiring: [lrange $mismatched 0 9]"
}
puts "eco_v2_scratch: $held held nets in the region as special wiring, $held_shapes shapes, each read back equal"

# Route the changed nets alone
# Pin access is not computed again, since the access points checked above are kept.
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $route_dir/route_drc.rpt -droute_end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}] -verbose 1 -no_pin_access} message]
set output [utl::teeStringEnd]
foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    set reason [expr {$iterm eq "NULL" ? "" : ": [access_reason $iterm]"}]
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
        if {$crop && ![in_region {*}[lrange $shape end-3 end] [expr {round(5.0 * $dbu)}]]} {
            lappend outside $name
            break
        }
    }
}
set gained 0
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getWire] ne "NULL"} {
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

# Shapes of wires and cells in database units, shared by the version-2 ECO and its route
# A shape item is {box LAYER x1 y1 x2 y2} or {via VIA x y x1 y1 x2 y2}; a layer box is
# {LAYER x1 y1 x2 y2}.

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

# Return a cell's pin and obstruction boxes on the routing and cut layers, in die coordinates
proc cell_shapes {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $shapes
}

# Return the layer boxes of one wire shape
proc shape_boxes {shape} {
    if {[lindex $shape 0] eq "box"} {
        return [list [lrange $shape 1 5]]
    }
    lassign [lrange $shape 1 3] via x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Return the clearance that a layer's shapes keep to other nets, along and across its direction
# Along a wire the end-to-end spacing binds (0.031 um on M1 and M2 of the kit), across it the
# plain spacing; a cut layer keeps its spacing both ways. Returned as x and y in database units.
proc layer_clearance {layer} {
    set spacing [$layer getSpacing]
    if {[$layer getType] ne "ROUTING"} {
        return [list $spacing $spacing]
    }
    set end_to_end [expr {max($spacing, round(0.031 * [[$layer getTech] getDbUnitsPerMicron]))}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list $end_to_end $spacing]
    }
    return [list $spacing $end_to_end]
}

# Index the wire boxes of the given nets on the given layers by bin
# Returns a dict of bin "i,j" to items {LAYER x1 y1 x2 y2 NET}, with layer and net by name.
proc wire_index {nets layer_names bin} {
    set index [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [wire_shapes $wire] {
            foreach box [shape_boxes $shape] {
                lassign $box layer x1 y1 x2 y2
                set layer_name [$layer getName]
                if {$layer_name ni $layer_names} continue
                for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
                    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                        dict lappend index $i,$j [list $layer_name $x1 $y1 $x2 $y2 [$net getName]]
                    }
                }
            }
        }
    }
    return $index
}

# Return the corner-to-corner spacing of a routing layer in database units, or 0
# The kit's technology LEF gives M2 and M3 a convex-corner spacing of 0.020 um
# (LEF58_CORNERSPACING), which sign-off's drc checks as M2.S.6 and M3.S.6. On M1 it equals the
# plain spacing, which the clearance already keeps.
proc layer_corner_spacing {layer} {
    if {[$layer getType] ne "ROUTING" || [$layer getName] ni {M2 M3}} {
        return 0
    }
    return [expr {round(0.020 * [[$layer getTech] getDbUnitsPerMicron])}]
}

# Return the indexed wires that come closer to a cell's pins or obstructions than the clearance
# A wire conflicts with a cell box of its layer when it enters the box grown by the clearance
# (layer_clearance), or when the two lie corner to corner, overlapping in neither x nor y, less
# than the corner spacing apart in both x and y (layer_corner_spacing). The corner test is the
# square about the corner, which holds the round one that the rule states. Each item is a wire's
# box as indexed, {LAYER x1 y1 x2 y2 NET}, once.
proc cell_wire_conflicts {inst index bin} {
    set conflicts {}
    foreach item [cell_shapes $inst] {
        lassign $item layer c1 d1 c2 d2
        set layer_name [$layer getName]
        lassign [layer_clearance $layer] clear_x clear_y
        set corner [layer_corner_spacing $layer]
        set x1 [expr {$c1 - $clear_x}]
        set x2 [expr {$c2 + $clear_x}]
        set y1 [expr {$d1 - $clear_y}]
        set y2 [expr {$d2 + $clear_y}]
        set reach_x [expr {max($clear_x, $corner)}]
        set reach_y [expr {max($clear_y, $corner)}]
        for {set i [expr {($c1 - $reach_x) / $bin}]} {$i <= ($c2 + $reach_x) / $bin} {incr i} {
            for {set j [expr {($d1 - $reach_y) / $bin}]} {$j <= ($d2 + $reach_y) / $bin} {incr j} {
                if {![dict exists $index $i,$j]} continue
                foreach wire [dict get $index $i,$j] {
                    lassign $wire wire_layer a1 b1 a2 b2
                    if {$wire_layer ne $layer_name} continue
                    if {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1} {
                        lappend conflicts $wire
                        continue
                    }
                    set gap_x [expr {max($a1 - $c2, $c1 - $a2)}]
                    set gap_y [expr {max($b1 - $d2, $d1 - $b2)}]
                    if {$gap_x >= 0 && $gap_y >= 0 && $gap_x < $corner && $gap_y < $corner} {
                        lappend conflicts $wire
                    }
                }
            }
        }
    }
    return [lsort -unique $conflicts]
}

# Merge the layer boxes of one net into as few boxes as cover the same metal
# A wire's path gives a box for each segment and each via's enclosure, and they overlap where a
# segment meets a via or the next segment. Held as obstructions, each box is an object of its own
# to the router, so a segment's end inside a via's enclosure or the next segment reads as a line
# end, with an end-of-line keep-out that the real, merged metal does not have. Boxes of a routing
# layer merge when one holds the other, or when they share their extent across and meet or overlap
# along it (the kit's M2 and M3 take rectangles only, so a held net's metal on a track is one
# box). Cut boxes are only freed of duplicates. Takes and returns {LAYER x1 y1 x2 y2} items.
proc merge_boxes {boxes} {
    set by_layer [dict create]
    foreach box $boxes {
        dict lappend by_layer [lindex $box 0] [lrange $box 1 4]
    }
    set merged {}
    dict for {layer rects} $by_layer {
        set rects [lsort -unique $rects]
        if {[$layer getType] eq "ROUTING"} {
            set changed 1
            while {$changed} {
                set changed 0
                set count [llength $rects]
                for {set i 0} {$i < $count && !$changed} {incr i} {
                    lassign [lindex $rects $i] a1 b1 a2 b2
                    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                        lassign [lindex $rects $j] c1 d1 c2 d2
                        set union ""
                        if {$c1 >= $a1 && $d1 >= $b1 && $c2 <= $a2 && $d2 <= $b2} {
                            set union [list $a1 $b1 $a2 $b2]
                        } elseif {$a1 >= $c1 && $b1 >= $d1 && $a2 <= $c2 && $b2 <= $d2} {
                            set union [list $c1 $d1 $c2 $d2]
                        } elseif {$b1 == $d1 && $b2 == $d2 && $c1 <= $a2 && $a1 <= $c2} {
                            set union [list [expr {min($a1, $c1)}] $b1 [expr {max($a2, $c2)}] $b2]
                        } elseif {$a1 == $c1 && $a2 == $c2 && $d1 <= $b2 && $b1 <= $d2} {
                            set union [list $a1 [expr {min($b1, $d1)}] $a2 [expr {max($b2, $d2)}]]
                        }
                        if {$union ne ""} {
                            set rects [lreplace $rects $j $j]
                            lset rects $i $union
                            set changed 1
                            break
                        }
                    }
                }
            }
        }
        foreach rect $rects {
            lappend merged [list $layer {*}$rect]
        }
    }
    return $merged
}

# Return the positions of a layer's tracks across its direction, sorted
# A horizontal layer's tracks are its grid's y, a vertical layer's its grid's x.
proc track_positions {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "track_positions: no track grid on $layer_name"
    }
    set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    return [lsort -integer -unique $positions]
}

# Return the M2 landings of each signal pin of a cell, and the held M2 boxes that take them
# The route reaches a pin on M1 only through a V1 onto an M2 track that crosses the pin. A landing
# there needs the M2 patch of the kit's minimum length (0.037 um) and the end-to-end spacing
# (0.031 um) to any held M2 on the same track, since the held wires do not move. index holds the
# held nets' M2 boxes (wire_index), tracks the M2 tracks' y (track_positions M2). Each item is
# {PIN TOTAL FREE BLOCKERS}, BLOCKERS being the indexed boxes that take a landing.
proc pin_landings {inst index bin tracks} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {round(0.0185 * $dbu)}]
    set end_to_end [expr {round(0.031 * $dbu)}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set total 0
        set free 0
        set blockers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$x2 - $x1 > $y2 - $y1} continue
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
                set center [expr {$x + ($x1 + $x2) / 2}]
                set low [expr {$y + $y1}]
                set high [expr {$y + $y2}]
                # Each M2 track whose wire lies wholly on the pin
                set position [lsearch -sorted -integer -bisect $tracks [expr {$low + $half / 2 - 1}]]
                for {incr position} {$position < [llength $tracks]} {incr position} {
                    set track [lindex $tracks $position]
                    if {$track + $half / 2 > $high} break
                    incr total
                    set from [expr {$center - $half - $end_to_end}]
                    set to [expr {$center + $half + $end_to_end}]
                    set taken {}
                    for {set i [expr {$from / $bin}]} {$i <= $to / $bin} {incr i} {
                        set key $i,[expr {$track / $bin}]
                        if {![dict exists $index $key]} continue
                        foreach wire [dict get $index $key] {
                            lassign $wire wire_layer a1 b1 a2 b2
                            if {$wire_layer eq "M2" && $b1 < $track && $b2 > $track && $a1 < $to && $a2 > $from} {
                                lappend taken $wire
                            }
                        }
                    }
                    if {[llength $taken]} {
                        lappend blockers {*}$taken
                    } else {
                        incr free
                    }
                }
            }
        }
        lappend pins [list [[$iterm getMTerm] getName] $total $free [lsort -unique $blockers]]
    }
    return $pins
}

# Return the least number of free M2 landings that a pin of a given number of landings needs
# At least two and at least half of them, or all when the pin has fewer than two. Of the 19 new
# pins at which run r27's held route left its markers, 16 had fewer, against 89 of its other
# 1,580 new pins.
proc landings_needed {total} {
    return [expr {min($total, max(2, ($total + 1) / 2))}]
}

# Return the on-grid access points of each signal pin of a cell, and the held M2 boxes that take them
# The router prefers to reach a pin at a point where an M2 track and an M3 track cross the M1
# pin, so that a via stack can rise at once, and it chose such a point under a held M2 wire at
# the two output pins at which run r28's route kept its last faults against held wires: every
# on-grid point of those pins was taken, while four of their six landings on the pins' upright
# bars were free. m2_tracks and m3_tracks are the tracks' positions (track_positions). Each item
# is {PIN TOTAL FREE BLOCKERS}, as pin_landings gives.
proc pin_grid_points {inst index bin m2_tracks m3_tracks} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set half [expr {round(0.0185 * $dbu)}]
    set end_to_end [expr {round(0.031 * $dbu)}]
    set cut_half [expr {round(0.009 * $dbu)}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set total 0
        set free 0
        set blockers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                if {$orient in {MY R180}} {
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                }
                set x1 [expr {$x + $x1}]
                set x2 [expr {$x + $x2}]
                set y1 [expr {$y + $y1}]
                set y2 [expr {$y + $y2}]
                # Each M3 track whose cut lies on the pin, crossed with each M2 track on the pin
                set column [lsearch -sorted -integer -bisect $m3_tracks [expr {$x1 + $cut_half - 1}]]
                for {incr column} {$column < [llength $m3_tracks]} {incr column} {
                    set point_x [lindex $m3_tracks $column]
                    if {$point_x + $cut_half > $x2} break
                    set row [lsearch -sorted -integer -bisect $m2_tracks [expr {$y1 - 1}]]
                    for {incr row} {$row < [llength $m2_tracks]} {incr row} {
                        set track [lindex $m2_tracks $row]
                        if {$track > $y2} break
                        incr total
                        set from [expr {$point_x - $half - $end_to_end}]
                        set to [expr {$point_x + $half + $end_to_end}]
                        set taken {}
                        for {set i [expr {$from / $bin}]} {$i <= $to / $bin} {incr i} {
                            set key $i,[expr {$track / $bin}]
                            if {![dict exists $index $key]} continue
                            foreach wire [dict get $index $key] {
                                lassign $wire wire_layer a1 b1 a2 b2
                                if {$wire_layer eq "M2" && $b1 < $track && $b2 > $track && $a1 < $to && $a2 > $from} {
                                    lappend taken $wire
                                }
                            }
                        }
                        if {[llength $taken]} {
                            lappend blockers {*}$taken
                        } else {
                            incr free
                        }
                    }
                }
            }
        }
        lappend pins [list [[$iterm getMTerm] getName] $total $free [lsort -unique $blockers]]
    }
    return $pins
}

# Return the held M2 boxes that take the landings of a cell's pins that have too few left
# A pin fails with fewer free landings than landings_needed, or with on-grid access points of
# which none is free. tracks is {M2_TRACKS M3_TRACKS}. Each item is an indexed box, {LAYER x1 y1
# x2 y2 NET}, once.
proc landing_conflicts {inst index bin tracks} {
    lassign $tracks m2_tracks m3_tracks
    set conflicts {}
    foreach pin [pin_landings $inst $index $bin $m2_tracks] {
        lassign $pin name total free blockers
        if {$free < [landings_needed $total]} {
            lappend conflicts {*}$blockers
        }
    }
    foreach pin [pin_grid_points $inst $index $bin $m2_tracks $m3_tracks] {
        lassign $pin name total free blockers
        if {$total > 0 && $free == 0} {
            lappend conflicts {*}$blockers
        }
    }
    return [lsort -unique $conflicts]
}

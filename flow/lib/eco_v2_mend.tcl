# Mend of the version-2 route: the last markers of the held route, on the routed database
# The held route of the changed nets can settle on a few markers that its own iterations do not
# clear: run r30's left one M2 short from iteration 7 to 35, between two rerouted nets at the
# input pins of one new OA222x2, where held M2 left two free tracks for three pins. No rule that
# counts landings per pin singled that gate out beforehand (26 of the 41 new OA222 gates had
# blocked inputs, and most routed clean). The mend reads the route's markers, moves the ECO's
# gates at them to the nearest free site where no held M2 crosses their pins, and routes again
# only the nets of those gates and the changed nets named at the markers, with every other net
# held, the routed changed nets too.

# Read a router marker report into a list of dicts: type, layer, box (database units), nets
proc read_markers {path} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set handle [open $path]
    set markers {}
    set marker {}
    set unparsed {}
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            if {[llength $marker]} { lappend markers $marker }
            set marker [dict create type [string trim $type] nets {} sources {}]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            dict set marker sources [string trim $sources]
            foreach source [string trim $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict lappend marker nets $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            dict set marker layer $layer
            dict set marker box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        } elseif {[regexp {^\s*comment:} $line]} {
        } else {
            lappend unparsed $line
        }
    }
    if {[llength $marker]} { lappend markers $marker }
    close $handle
    if {[llength $unparsed]} {
        error "read_markers: [llength $unparsed] lines of $path not understood, the first: [lindex $unparsed 0]"
    }
    foreach marker $markers {
        if {![dict exists $marker box]} {
            error "read_markers: a marker of $path has no box: $marker"
        }
    }
    return $markers
}

# Return the signal nets of an instance
proc inst_signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return [lsort -unique $nets]
}

# Return the ECO gates that a marker lies on and that the mend may move
# A gate qualifies when its outline, widened by the reach, meets the marker's box, one of its
# nets is named at the marker, it carries the ECO's prefix and is no clock cell, and every signal
# net of it is a changed net (routed by the ECO, so that its wires may go).
proc marker_gates {marker route_set reach} {
    set block [ord::get_db_block]
    lassign [dict get $marker box] x1 y1 x2 y2
    set named [dict create]
    foreach name [dict get $marker nets] { dict set named $name 1 }
    set gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match eco_v2_* $name] || [string match eco_v2_clk* $name] || [string match eco_v2_FILLER* $name]} continue
        set box [$inst getBBox]
        if {[$box xMax] + $reach < $x1 || [$box xMin] - $reach > $x2 || [$box yMax] + $reach < $y1 || [$box yMin] - $reach > $y2} continue
        set nets [inst_signal_nets $inst]
        set on_marker 0
        set all_changed 1
        foreach net $nets {
            if {[dict exists $named [$net getName]]} { set on_marker 1 }
            if {![dict exists $route_set [$net getName]] || [$net getSigType] eq "CLOCK"} { set all_changed 0 }
        }
        if {$on_marker && $all_changed} { lappend gates $inst }
    }
    return $gates
}

# Move a gate to the nearest free site where no held M2 crosses its pins
# As move_to_clean_spot, with two differences: the gate leaves its own span (no place that
# overlaps where it stood is taken), and every M2 landing of every signal pin must be free. A
# place that keeps only the ECO's usual landings (landing_conflicts) is taken when no such place
# lies within reach_um. Fill that the new place overlaps is removed. Returns the distance moved in
# database units and whether the strict rule held, or -1 when no place passes.
proc mend_spot {inst index bin tracks spans reach_um} {
    global gate_pad_sites
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set name [$inst getName]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $y0) > $reach} continue
        set site_width [[$row getSite] getWidth]
        set low [expr {max([$box xMin], $x0 - $reach)}]
        set first [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= [$box xMax] && $x <= $x0 + $reach} {incr x $site_width} {
            if {$y == $y0 && $x < $x0 + $width && $x + $width > $x0} continue
            lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [$row getOrient] $site_width]
        }
    }
    set fallback {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate moved x y orient site_width
        set pad [expr {[padded_gate $inst] ? $gate_pad_sites * $site_width : 0}]
        if {![span_free $spans $y [expr {$x - $pad}] [expr {$x + $width + $pad}] $name]} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[llength [cell_wire_conflicts $inst $index $bin]]} continue
        if {[llength [landing_conflicts $inst $index $bin $tracks]]} continue
        set strict 1
        foreach pin [pin_landings $inst $index $bin [lindex $tracks 0]] {
            lassign $pin pin_name total free
            if {$free < $total} { set strict 0 }
        }
        if {$strict} {
            set fallback {}
            break
        }
        if {![llength $fallback]} { set fallback [list $moved $x $y $orient] }
    }
    if {[llength $fallback]} {
        lassign $fallback moved x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        set strict 0
    } elseif {![info exists strict] || !$strict} {
        $inst setOrient $orient0
        $inst setLocation $x0 $y0
        return [list -1 0]
    }
    # Take out the fill under the new place; the route stage fills the gaps afterwards
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isFiller]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            odb::dbInst_destroy $other
        }
    }
    return [list $moved $strict]
}

# Prepare one mend round on the routed database in memory
# Reads the previous pass's markers, moves the ECO gates at them, removes the wires of their nets
# and of the changed nets named at the markers, and routes those nets again globally. route_set
# holds every changed net of the ECO by name. Returns the nets to route as a dict of name and
# net, and writes the moved gates, one name a line, to moved_file. A marker that names no changed
# net lies between held shapes alone, which no route of the changed nets can mend, and stops the
# stage, as do more than max_markers markers.
proc plan_mend {marker_file route_set moved_file {max_markers 10}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set markers [read_markers $marker_file]
    if {![llength $markers]} {
        error "plan_mend: $marker_file lists no marker"
    }
    if {[llength $markers] > $max_markers} {
        error "plan_mend: [llength $markers] markers in $marker_file, more than the $max_markers that a mend takes on"
    }
    set reach [expr {round(0.1 * $dbu)}]
    set mend_nets [dict create]
    set gates [dict create]
    foreach marker $markers {
        set changed {}
        foreach name [dict get $marker nets] {
            if {[dict exists $route_set $name]} { lappend changed $name }
        }
        lassign [dict get $marker box] x1 y1 x2 y2
        set place [format "%s on %s at %.3f %.3f um (%s)" [dict get $marker type] [dict get $marker layer] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [dict get $marker sources]]
        if {![llength $changed]} {
            error "plan_mend: the marker $place names no changed net"
        }
        foreach name $changed { dict set mend_nets $name [$block findNet $name] }
        set marker_gates [marker_gates $marker $route_set $reach]
        foreach inst $marker_gates { dict set gates [$inst getName] $inst }
        puts "eco_v2_mend: marker $place, gates to move: [expr {[llength $marker_gates] ? [lmap inst $marker_gates { $inst getName }] : {none}}]"
    }

    # Nets of the gates to move
    dict for {name inst} $gates {
        foreach net [inst_signal_nets $inst] { dict set mend_nets [$net getName] $net }
    }

    # Remove the wires of the nets to route again, then move the gates clear of every wire left
    global_route -start_incremental
    dict for {name net} $mend_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set bin [ord::microns_to_dbu 4.0]
    set layer_names {M2}
    dict for {name inst} $gates {
        foreach item [cell_shapes $inst] { lappend layer_names [[lindex $item 0] getName] }
    }
    set held {}
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL"} { lappend held $net }
    }
    set index [wire_index $held [lsort -unique $layer_names] $bin]
    set tracks [list [track_positions M2] [track_positions M3]]
    set spans [row_spans]
    set handle [open $moved_file w]
    dict for {name inst} $gates {
        set from [inst_xy $inst]
        lassign [mend_spot $inst $index $bin $tracks $spans 20.0] moved strict
        if {$moved < 0} {
            close $handle
            error "plan_mend: no free site within 20 um of $name keeps its landings clear of held wires"
        }
        set spans [row_spans]
        lassign [inst_xy $inst] x y
        puts [format "eco_v2_mend: %s (%s) moved %.3f um to %.3f %.3f um, %s" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns [distance $from [inst_xy $inst]]] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [expr {$strict ? "every M2 landing of its pins free" : "its pins' usual landings free (no place within 20 um left every landing free)"}]]
        puts $handle $name
    }
    close $handle
    global_route -end_incremental
    check_placement -verbose

    # Every net to route needs its guides
    set unguided {}
    dict for {name net} $mend_nets {
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unguided $name }
    }
    if {[llength $unguided]} {
        error "plan_mend: [llength $unguided] nets to route again have no guides: [lrange $unguided 0 9]"
    }
    puts "eco_v2_mend: [llength $markers] markers, [dict size $gates] gates moved, [dict size $mend_nets] nets to route again"
    return $mend_nets
}

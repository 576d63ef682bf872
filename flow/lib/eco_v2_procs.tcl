# Version-2 ECO helpers

# Return the seconds since a start time, formatted
proc elapsed {start} {
    return [format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read a SPEF at every corner, the functional constraints again, and the SPEF again
# This is sign-off's order. The port budgets count from the mean clock arrival at the registers,
# which the constraints take when they are read, so they are read on the parasitics that the
# timing uses; a port load that they set is timed wrongly until the parasitics are read again.
proc annotate_with_constraints {spef} {
    global corners sdc_func
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    foreach sdc $sdc_func { read_constraints $sdc }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Reference netlist

# Map a net or instance name of the reference netlist to the database's form
# An escaped identifier keeps its brackets in the database behind a backslash, a bit of a vector
# keeps its plain index, so u_regs.local_word[8] becomes u_regs.local_word\[8\].
proc db_name {token} {
    if {[regexp {^\\(\S+)\s*(\[\d+\])?$} $token -> name bit]} {
        return "[string map {[ \\[ ] \\]} $name]$bit"
    }
    return $token
}

# Return the name that a copied gate or net takes
proc eco_name {token} {
    if {[regexp {^_(\d+)_$} $token -> number]} {
        return eco_v2_$number
    }
    return eco_v2_[db_name $token]
}

# Return 1 for a master pin that drives its net
proc output_pin {type pin} {
    global output_pins
    if {![info exists output_pins($type,$pin)]} {
        set master [[ord::get_db] findMaster $type]
        if {$master eq "NULL"} { error "reference cell $type is not in the libraries" }
        set bus_pin [regsub {\[\d+\]$} $pin {}]
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} { set mterm [$master findMTerm ${bus_pin}\[0\]] }
        if {$mterm eq "NULL"} { error "no pin $pin on $type" }
        set output_pins($type,$pin) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    return $output_pins($type,$pin)
}

# Read a flat structural netlist into the arrays ref_cell, ref_driver and ref_loads
# ref_cell(NAME) holds the cell's type and its pins as a dict of net tokens, ref_driver(NET) the
# driving cell and pin, ref_loads(NET) the loads. Vector connections appear only on macros and
# are kept as whole buses, of which ref_bus(NET) names the driver of each output bus.
proc read_reference {path} {
    global ref_cell ref_driver ref_loads ref_bus ref_inputs
    array unset ref_cell
    array unset ref_driver
    array unset ref_loads
    array unset ref_bus
    set ref_inputs [dict create]
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text

    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || [regexp {^(wire|output|inout|module|endmodule|assign)\M} $statement]} continue
        if {[regexp {^input\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> range high low name]} {
            dict set ref_inputs $name 1
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type name body]} {
            error "read_reference: unread statement '[string range $statement 0 80]'"
        }
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*((?:\{[^\}]*\})|(?:\\\S+(?:\s*\[\d+\])?)|(?:[^\s\)]+))?\s*\)} $body] {
            if {$net eq ""} continue
            set net [regsub -all {\s+} [string trim $net] " "]
            regsub {^(\\\S+) (\[\d+\])$} $net {\1 \2} net
            dict set pins $pin $net
            if {[string index $net 0] eq "\{"} continue
            if {[output_pin $type $pin]} {
                set ref_driver($net) [list $name $pin]
                set ref_bus($net) [list $name $pin]
            } else {
                lappend ref_loads($net) [list $name $pin]
            }
        }
        set ref_cell($name) [list $type $pins]
    }
}

# Return 1 for a register, clock gate, tie or macro of the reference, where a cone ends
proc ref_boundary {type} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|fakeram)} $type]
}

# Return the driving cell and pin of a reference net, or an empty list for a port
# A bit of a macro's output bus is driven by the macro's pin of that index.
proc ref_net_driver {net} {
    global ref_driver ref_bus ref_inputs
    if {[info exists ref_driver($net)]} { return $ref_driver($net) }
    if {[regexp {^(\\\S+) \[(\d+)\]$} $net -> bus bit] && [info exists ref_bus($bus)]} {
        lassign $ref_bus($bus) cell pin
        return [list $cell "$pin\[$bit\]"]
    }
    if {[dict exists $ref_inputs [regsub {\[\d+\]$} $net {}]]} { return {} }
    error "reference net $net has no driver"
}

# Return a reference net with the buffers in front of it skipped
proc ref_unbuffered {net} {
    global ref_cell
    while {[llength [set driver [ref_net_driver $net]]]} {
        lassign $driver cell pin
        lassign $ref_cell($cell) type pins
        if {![string match BUF* $type]} break
        set net [dict get $pins A]
    }
    return $net
}

# Trace the fan-in cone of a reference net back to its leaves
# Adds the cone's gates to the dict named by cone_var and its leaf nets to the dict named by
# leaves_var. A leaf is a net driven by a register, clock gate, tie or macro, a port, or one of
# the shared nets taken from the database by name. Buffers are passed through and kept in the
# cone, where the copy leaves them out.
proc trace_cone {net cone_var leaves_var shared} {
    global ref_cell
    upvar 1 $cone_var cone $leaves_var leaves
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        while {[llength [set driver [ref_net_driver $net]]] && [string match BUF* [lindex $ref_cell([lindex $driver 0]) 0]]} {
            dict set cone [lindex $driver 0] 1
            set net [dict get [lindex $ref_cell([lindex $driver 0]) 1] A]
        }
        if {[dict exists $leaves $net]} continue
        set driver [ref_net_driver $net]
        if {![llength $driver] || $net in $shared} {
            dict set leaves $net 1
            continue
        }
        set cell [lindex $driver 0]
        lassign $ref_cell($cell) type pins
        if {[ref_boundary $type] && ![string match TIE* $type]} {
            dict set leaves $net 1
            continue
        }
        if {[dict exists $cone $cell]} continue
        dict set cone $cell 1
        dict for {pin input} $pins {
            if {![output_pin $type $pin]} { lappend stack $input }
        }
    }
}

# Return the leaves of a database net's fan-in cone, by the reference's form of their names
# Used to check that a shared net is the same signal in both netlists: registers and macros by
# instance and pin, ports by name.
proc db_cone_leaves {net} {
    set leaves [dict create]
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { dict set leaves "port [$port getName]" 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            dict set leaves "[$inst getName]/[[$driver getMTerm] getName]" 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
        }
    }
    return [lsort [dict keys $leaves]]
}

# Return the leaves of a reference net's fan-in cone in the form of db_cone_leaves
proc ref_cone_leaves {net} {
    global ref_cell
    set cone [dict create]
    set leaves [dict create]
    trace_cone $net cone leaves {}
    set names {}
    foreach leaf [dict keys $leaves] {
        set driver [ref_net_driver $leaf]
        if {![llength $driver]} {
            lappend names "port [db_name $leaf]"
        } else {
            lassign $driver cell pin
            lappend names "[db_name $cell]/[regsub {^QN$} $pin QN]"
        }
    }
    return [lsort $names]
}

# Database queries

# Return the location of an instance pin, or of its instance's centre, in database units
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Return the centre of an instance in database units
proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the location of a port's first pin in database units
proc port_xy {port} {
    lassign [$port getFirstPinLocation] found x y
    return [list $x $y]
}

# Return the Manhattan distance between two points
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Return 1 for a signal net
proc signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Return the number of loads on a net: input pins and output ports
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} { incr count }
    }
    return $count
}

# Return the instances' masters and locations and the nets' pins of a block
# Taps and fill are left out of the instances, as in the project's change count.
proc snapshot_block {block} {
    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set masters [$inst getName] $master
        dict set locations [$inst getName] [$inst getLocation]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set names [lmap iterm [$net getITerms] { $iterm getName }]
        foreach port [$net getBTerms] { lappend names [$port getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return [list $masters $locations $pins]
}

# Return the gates of a block that drive no load
proc loadless_gates {block} {
    set gates [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} { incr loads [load_count $net] }
        }
        if {$outputs && !$loads} { dict set gates [$inst getName] $inst }
    }
    return $gates
}

# Remove the gates left without a load, again until none is left
# Gates that drove nothing in the start database (the clock tree's dummy loads) stay. Returns
# the removed cells as a list of name and master.
proc sweep_loadless {block start_loadless} {
    set removed {}
    while {1} {
        set round {}
        dict for {name inst} [loadless_gates $block] {
            if {![dict exists $start_loadless $name]} { lappend round $inst }
        }
        if {![llength $round]} break
        foreach inst $round {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[signal_net $net]} { lappend nets $net }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
    }
    return $removed
}

# Return the nets of a net's buffer tree: the net and every net behind a buffer below it
# Only non-inverting buffers are followed, so that every net of the tree has the root's polarity.
# Delay cells are left out, since they hold hold-fixed paths.
proc buffer_tree {net} {
    set tree [list $net]
    for {set i 0} {$i < [llength $tree]} {incr i} {
        foreach iterm [[lindex $tree $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match eco_v2_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend tree $output }
        }
    }
    return $tree
}

# Return the distance from a point to the nearest placed pin or port of a net, leaving out
# the pins of the cells given
proc net_distance {net xy skip} {
    set best 1e12
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $skip [$inst getName]] || ![$inst isPlaced]} continue
        set best [expr {min($best, [distance $xy [pin_xy $iterm]])}]
    }
    foreach port [$net getBTerms] {
        set best [expr {min($best, [distance $xy [port_xy $port]])}]
    }
    return $best
}

# Placement of new cells

# Return the anchor points of a new cell: the drivers of its input nets and the loads of its
# output nets, each at its placed location or its current estimate
# Clock, scan and supply pins are left out, as the clock leaves and the chains follow the cells.
proc cell_anchors {inst estimate} {
    set points {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        set others {}
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend others $other }
            }
            foreach port [$net getBTerms] { lappend points [port_xy $port] }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { lappend others $driver }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} { lappend points [port_xy $port] }
            }
        }
        foreach other $others {
            set name [[$other getInst] getName]
            if {$name eq [$inst getName]} continue
            if {[dict exists $estimate $name]} {
                lappend points [dict get $estimate $name]
            } elseif {[[$other getInst] isPlaced]} {
                lappend points [pin_xy $other]
            }
        }
    }
    return $points
}

# Return the mean of a list of points, or an empty list
proc centroid {points} {
    if {![llength $points]} { return {} }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# Find a location for each movable cell at the centroid of its anchors, iterated over the cone
# Cells in the dict fixed keep their given locations. Returns a dict of name and location.
proc centroid_locations {cells fixed {rounds 40}} {
    set estimate $fixed
    foreach inst $cells {
        set name [$inst getName]
        if {![dict exists $estimate $name]} {
            set placed [centroid [cell_anchors $inst [dict create]]]
            if {[llength $placed]} { dict set estimate $name $placed }
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set moved 0
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $fixed $name]} continue
            set point [centroid [cell_anchors $inst $estimate]]
            if {![llength $point]} continue
            if {![dict exists $estimate $name] || [distance $point [dict get $estimate $name]] > 10} { incr moved }
            dict set estimate $name $point
        }
        if {!$moved} break
    }
    return $estimate
}

# Set instances' centres to the locations of a dict, unlegalized
proc move_to {locations} {
    set block [ord::get_db_block]
    dict for {name point} $locations {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Give the ECO's gates room of their own in every legalization
# Centroid placement draws the copied cones to the register unit, and run r24's route of the
# changed nets left 147 markers, 115 of them in one 10 um bin that held 170 new cells among the
# held wires (M2 end-of-line keep-out and shorts at their pin access). The gates (the eco_v2_
# prefix, without the clock leaves' cells and the new flops, which stay at their homes) get
# gate_pad_sites sites of padding on each side, so that no two of them abut. Three sites (r25,
# r26) halved r24's markers; six (r27) halved again the faults between the routed nets.
set gate_pad_sites 6
proc padded_gate {inst} {
    set name [$inst getName]
    return [expr {[string match eco_v2_* $name] && ![string match eco_v2_clk* $name]}]
}
proc pad_new_gates {cells} {
    global gate_pad_sites
    set names {}
    foreach inst $cells {
        if {[padded_gate $inst]} { lappend names [$inst getName] }
    }
    if {[llength $names]} {
        set_placement_padding -instances $names -left $gate_pad_sites -right $gate_pad_sites
    }
    puts "eco_v2: [llength $names] gates padded by $gate_pad_sites sites on each side"
}

# Legalize the given cells with every other instance locked, removing only the fill they need
# Fill near each cell's target is taken out, the cells are legalized with everything else
# LOCKED, and the fill that no legalized cell overlaps is put back in its place. A cell whose
# target lies in a full region or under a macro finds no room, so the window widens twice before
# the legalization is given up. Returns the fill cells that stay removed, as a list of name,
# master and location.
proc legalize_new_cells {cells {windows {{6.0 2} {20.0 6} {60.0 16}}}} {
    foreach window $windows {
        lassign $window window_um rows
        set result [legalize_in_window $cells $window_um $rows]
        if {[lindex $result 0]} { return [lindex $result 1] }
        puts "eco_v2: legalization found no room within $window_um um and $rows rows"
    }
    error "legalize_new_cells: no legal place for every new cell"
}

# Legalize once with the fill taken out around each target
# Returns 1 or 0 for success and the fill cells left removed.
proc legalize_in_window {cells window_um rows} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set window [ord::microns_to_dbu $window_um]

    # Index the fill by row
    set fill_by_row [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend fill_by_row [expr {[$box yMin] / $row_height}] $inst
    }

    # Take out the fill around each target
    set taken [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        for {set r [expr {$row - $rows}]} {$r <= $row + $rows} {incr r} {
            if {![dict exists $fill_by_row $r]} continue
            foreach fill [dict get $fill_by_row $r] {
                if {[dict exists $taken [$fill getName]]} continue
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] < [$box xMin] - $window || [$fill_box xMin] > [$box xMax] + $window} continue
                dict set taken [$fill getName] [list [[$fill getMaster] getName] [$fill getLocation] [$fill getOrient]]
            }
        }
    }
    dict for {name entry} $taken {
        odb::dbInst_destroy [$block findInst $name]
    }

    # Legalize with every other instance locked
    set movable [dict create]
    foreach inst $cells { dict set movable [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Put back the fill that no legalized cell overlaps
    set boxes [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend boxes [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    set db [ord::get_db]
    dict for {name entry} $taken {
        lassign $entry master_name location orient
        set master [$db findMaster $master_name]
        set x [lindex $location 0]
        set row [expr {[lindex $location 1] / $row_height}]
        set clear 1
        if {[dict exists $boxes $row]} {
            foreach span [dict get $boxes $row] {
                if {$x < [lindex $span 1] && $x + [$master getWidth] > [lindex $span 0]} { set clear 0 }
            }
        }
        if {$clear} {
            set fill [odb::dbInst_create $block $master $name]
            $fill setOrient $orient
            $fill setLocation {*}$location
            $fill setPlacementStatus PLACED
        } else {
            lappend removed [list $name $master_name $location]
        }
    }
    return [list [expr {!$failed}] $removed]
}

# Return the signal nets that keep their wires: every net with wires that is not in touched
proc held_wire_nets {touched} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} { lappend nets $net }
    }
    return $nets
}

# Return the spans that the placed cells take in each row, with the padding of the ECO's gates
# A dict of "row y,bin" to {x1 x2 NAME} items in database units, in bins of 5 um along the row;
# fill is left out, since the legalization takes it out where it needs the room.
set span_bin 5000
proc add_span {spans_var y x1 x2 name} {
    global span_bin
    upvar $spans_var spans
    for {set i [expr {$x1 / $span_bin}]} {$i <= $x2 / $span_bin} {incr i} {
        dict lappend spans $y,$i [list $x1 $x2 $name]
    }
}
proc row_spans {{skip {}}} {
    global gate_pad_sites
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set skipped [dict create]
    foreach inst $skip { dict set skipped [$inst getName] 1 }
    set spans [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller] || [dict exists $skipped [$inst getName]]} continue
        set box [$inst getBBox]
        set pad [expr {[padded_gate $inst] ? $gate_pad_sites * $site_width : 0}]
        for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
            add_span spans $y [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]
        }
    }
    return $spans
}

# Return whether a span of a row is free of other cells and their padding
proc span_free {spans y x1 x2 name} {
    global span_bin
    for {set i [expr {$x1 / $span_bin}]} {$i <= $x2 / $span_bin} {incr i} {
        if {![dict exists $spans $y,$i]} continue
        foreach span [dict get $spans $y,$i] {
            lassign $span a1 a2 other
            if {$a1 < $x2 && $a2 > $x1 && $other ne $name} { return 0 }
        }
    }
    return 1
}

# Move a cell to the nearest free place where it meets no held wire and keeps its M2 landings
# The places are the sites of every row within reach_um of the cell, nearest first (distance in x
# plus y), each free of other cells and their padding, the cell's own padding included. The cell
# is left at the first place that passes and spans is updated; with no such place it stays where
# it was. Returns the distance moved in database units, or -1.
proc move_to_clean_spot {inst index bin tracks spans_var reach_um} {
    global gate_pad_sites
    upvar $spans_var spans
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set name [$inst getName]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set landings [string match eco_v2_* $name]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $y0) > $reach} continue
        set site_width [[$row getSite] getWidth]
        set low [expr {max([$box xMin], $x0 - $reach)}]
        set first [expr {[$box xMin] + (($low - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= [$box xMax] && $x <= $x0 + $reach} {incr x $site_width} {
            lappend candidates [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y [$row getOrient] $site_width]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate moved x y orient site_width
        set pad [expr {[padded_gate $inst] ? $gate_pad_sites * $site_width : 0}]
        if {![span_free $spans $y [expr {$x - $pad}] [expr {$x + $width + $pad}] $name]} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        if {[llength [cell_wire_conflicts $inst $index $bin]]} continue
        if {$landings && [llength [landing_conflicts $inst $index $bin $tracks]]} continue
        global span_bin
        set old_pad [expr {[padded_gate $inst] ? $gate_pad_sites * $site_width : 0}]
        for {set i [expr {($x0 - $old_pad) / $span_bin}]} {$i <= ($x0 + $width + $old_pad) / $span_bin} {incr i} {
            if {[dict exists $spans $y0,$i]} {
                dict set spans $y0,$i [lsearch -all -inline -not -index 2 -exact [dict get $spans $y0,$i] $name]
            }
        }
        add_span spans $y [expr {$x - $pad}] [expr {$x + $width + $pad}] $name
        return $moved
    }
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    return -1
}

# Put the new flops on the nearest free sites where they meet no held wire
# The new cells (skip) are not yet legalized, so they take no room here; the flops, once placed,
# do, so that no two take one site. A flop with no such site within 20 um stops the ECO.
proc place_flops_clear {flops held_nets skip} {
    set bin [ord::microns_to_dbu 4.0]
    set layer_names {M2}
    foreach inst $flops {
        foreach item [cell_shapes $inst] { lappend layer_names [[lindex $item 0] getName] }
    }
    set layer_names [lsort -unique $layer_names]
    set index [wire_index $held_nets $layer_names $bin]
    set spans [row_spans $skip]
    set farthest 0
    foreach inst $flops {
        set start [inst_xy $inst]
        set moved [move_to_clean_spot $inst $index $bin {} spans 20.0]
        if {$moved < 0} {
            error "place_flops_clear: no free site within 20 um of [$inst getName] meets no held wire"
        }
        $inst setPlacementStatus PLACED
        set farthest [expr {max($farthest, [distance $start [inst_xy $inst]])}]
    }
    puts [format "eco_v2: %d new flops on free sites clear of held wires on %s, the farthest %.2f um from its home" \
        [llength $flops] [join $layer_names {, }] [ord::dbu_to_microns $farthest]]
}

# Move the given cells until no pin or obstruction of theirs comes too close to a held wire, and
# every signal pin keeps enough M2 landings
# A held net keeps its wires through the route, which takes them as fixed, so a new cell's pin
# or obstruction too close to one is a short or spacing fault that the route cannot mend (21 new
# flops had released M2 wires across their M2 pins in run r22). Held M2 wires that run over a
# pin also take its landings: run r27's route left 31 of its 39 markers against held M2 at new
# cells' pins, most of them pins with none or one free landing (landings_needed), and r28's
# last two such faults lay at output pins whose on-grid access points were all taken
# (pin_grid_points). The landings are judged on the ECO's own cells (the eco_v2_ prefix) alone: the new flops stay at their
# homes, around which their clock leaves are built, and r27's route left no marker at one. Each
# round moves every cell that meets a held wire or lacks landings to the nearest free place
# within 20 um that passes both (move_to_clean_spot), and legalizes those cells again, with every
# other cell locked. A cell with no such place gets a placement blockage over the wires that it
# meets, as every cell did before run r28, removed at the end: so moved, one cell at a time to
# the nearest legal place beside the wires seen so far, the input stage's new stall flop
# wandered 12 um in twelve rounds and still met held M1 (r28's first attempts), and in r27 a cell
# moved 22.7 um. held_nets are the nets that keep their wires. Returns the fill cells left
# removed and the number of cells moved.
proc place_clear_of_wires {cells held_nets {rounds 12}} {
    set block [ord::get_db_block]
    set bin [ord::microns_to_dbu 4.0]
    set layer_names {}
    foreach inst $cells {
        foreach item [cell_shapes $inst] { lappend layer_names [[lindex $item 0] getName] }
    }
    set layer_names [lsort -unique [concat $layer_names M2]]
    set index [wire_index $held_nets $layer_names $bin]
    set tracks [list [track_positions M2] [track_positions M3]]
    set blockages {}
    set removed {}
    set moved [dict create]
    set start [dict create]
    foreach inst $cells { dict set start [$inst getName] [inst_xy $inst] }
    for {set round 1} {$round <= $rounds} {incr round} {
        set meeting {}
        set wires {}
        set short_of_landings 0
        foreach inst $cells {
            set conflicts [cell_wire_conflicts $inst $index $bin]
            set landing_wires [expr {[string match eco_v2_* [$inst getName]] ? [landing_conflicts $inst $index $bin $tracks] : {}}]
            if {![llength $conflicts] && ![llength $landing_wires]} continue
            lappend meeting $inst
            lappend wires {*}$conflicts {*}$landing_wires
            incr short_of_landings [expr {[llength $landing_wires] > 0}]
            dict set moved [$inst getName] 1
        }
        if {![llength $meeting]} break
        if {[llength $meeting] <= 3} {
            foreach inst $meeting {
                lassign [inst_xy $inst] x y
                puts [format "eco_v2: round %d, %s (%s) at %.3f %.3f um" $round [$inst getName] [[$inst getMaster] getName] \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
        set wires [lsort -unique $wires]
        puts "eco_v2: round $round, [llength $meeting] new cells meet [llength $wires] held wire boxes on [join $layer_names {, }],\
            $short_of_landings of them with pins short of M2 landings"
        set spans [row_spans]
        set spotted 0
        set farthest_spot 0
        foreach inst $meeting {
            set distance [move_to_clean_spot $inst $index $bin $tracks spans 20.0]
            if {$distance >= 0} {
                incr spotted
                set farthest_spot [expr {max($farthest_spot, $distance)}]
                continue
            }
            foreach wire [concat [cell_wire_conflicts $inst $index $bin] \
                [expr {[string match eco_v2_* [$inst getName]] ? [landing_conflicts $inst $index $bin $tracks] : {}}]] {
                lassign $wire layer x1 y1 x2 y2
                lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
            }
        }
        puts [format "eco_v2: round %d, %d cells moved to the nearest clean place, the farthest by %.2f um; %d left to blockages" \
            $round $spotted [ord::dbu_to_microns $farthest_spot] [expr {[llength $meeting] - $spotted}]]
        lappend removed {*}[legalize_new_cells $meeting]
    }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    if {[llength $meeting]} {
        error "place_clear_of_wires: [llength $meeting] cells still meet held wires after $rounds rounds: [lmap inst [lrange $meeting 0 9] { $inst getName }]"
    }
    set farthest 0
    foreach name [dict keys $moved] {
        set farthest [expr {max($farthest, [distance [dict get $start $name] [inst_xy [$block findInst $name]]])}]
    }
    puts [format "eco_v2: %d cells moved clear of held wires in %d rounds, the farthest by %.2f um" \
        [dict size $moved] [expr {$round - 1}] [ord::dbu_to_microns $farthest]]
    set histogram [dict create]
    set gates 0
    foreach inst $cells {
        if {![string match eco_v2_* [$inst getName]]} continue
        incr gates
        foreach pin [pin_landings $inst $index $bin [lindex $tracks 0]] {
            dict incr histogram [lindex $pin 2]
        }
    }
    puts "eco_v2: free M2 landings per signal pin of the $gates ECO cells, as count of pins: [lsort -integer -stride 2 $histogram]"
    return [list $removed [dict size $moved]]
}

# Scan chains

# Return the flop or port that drives a scan input, through buffers and delay cells
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name]} { return [list flop [$inst getName]] }
        if {![regexp {^(BUF|HB)} $master_name]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Trace every chain from its scan_in port to its scan_out port, as lists of flop names
proc trace_chains {block} {
    set next [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [scan_source [$inst findITerm SI]]
        if {$source eq ""} { error "scan input of [$inst getName] comes from no flop or port" }
        if {[dict exists $next $source]} { error "[join $source] feeds two scan inputs" }
        dict set next $source [$inst getName]
    }
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set order {}
        set source [list port "scan_in\[$index\]"]
        while {[dict exists $next $source]} {
            set flop [dict get $next $source]
            lappend order $flop
            set source [list flop $flop]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set net [$port getNet]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || [[$driver getInst] getName] ne [lindex $order end]} {
            error "chain $index does not end at scan_out\[$index\]"
        }
        lappend chains $order
    }
    return $chains
}

# Write the chains in the listing's format, a chain index and a flop per line in shift order
proc write_chains {chains path} {
    set handle [open $path w]
    set index 0
    foreach order $chains {
        foreach flop $order { puts $handle "$index $flop" }
        incr index
    }
    close $handle
}

# Read a chain listing into a list of chains
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        set index [lindex [split $line] 0]
        set flop [string range $line [expr {[string length $index] + 1}] end]
        while {[llength $chains] <= $index} { lappend chains {} }
        lset chains $index [concat [lindex $chains $index] [list $flop]]
    }
    close $handle
    return $chains
}

# Clock leaves

# Split sinks into groups of at most a given count and diameter, halving along the longer side
# Each sink is a list of an item and its location in database units.
proc split_sinks {sinks most diameter} {
    set xs [lmap sink $sinks { lindex $sink 1 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest 0.0
    foreach a $sinks {
        foreach b $sinks {
            set dx [expr {[lindex $a 1 0] - [lindex $b 1 0]}]
            set dy [expr {[lindex $a 1 1] - [lindex $b 1 1]}]
            set widest [expr {max($widest, hypot($dx, $dy))}]
        }
    }
    if {[llength $sinks] <= $most && $widest <= $diameter} { return [list $sinks] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap sink $sinks { list [lindex $sink 1 $axis] $sink }]
    set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most $diameter] \
                   [split_sinks [lrange $sorted $half end] $most $diameter]]
}

# Return 1 for a clock net that reaches clk_core through buffers and delay cells alone
proc ungated_clock {net} {
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [expr {[$port getName] eq "clk_core"}] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Return the branch net above a leaf buffer and the masters of the delay cells between them
# The tree's balancing put most leaves behind delay cells of their own, which drive nothing else.
proc leaf_chain {buffer} {
    set net [[$buffer findITerm A] getNet]
    set delays {}
    while {[load_count $net] == 1 && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match HB* [[$inst getMaster] getName]]} break
        set delays [linsert $delays 0 [$inst getMaster]]
        set net [[$inst findITerm A] getNet]
    }
    return [list $net $delays]
}

# Return the leaf buffers of a unit's released registers on the ungated core-clock tree, each with
# its register count
# Leaves behind delay cells are preferred. A leaf without one is among the tree's earliest, and a
# new leaf of one flop copied from it came 8 ps earlier still (skew 78.6 ps at SS).
proc unit_leaves {block unit} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || ![ungated_clock $net]} continue
        set buffer [[$net getFirstOutput] getInst]
        if {![string match BUFx12* [[$buffer getMaster] getName]] || [string match eco_v2_* [$buffer getName]]} continue
        dict incr leaves [$buffer getName]
    }
    set delayed [dict filter $leaves script {name count} { llength [lindex [leaf_chain [$block findInst $name]] 1] }]
    return [expr {[dict size $delayed] ? $delayed : $leaves}]
}

# Return the released registers on a unit's ungated leaves, each with its centre
proc ungated_registers {block unit} {
    set registers {}
    dict for {name count} [unit_leaves $block $unit] {
        foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $unit.* [$inst getName]]} { lappend registers [list $inst [inst_xy $inst]] }
        }
    }
    return $registers
}

# Return the largest distance between two register clock pins of a net, in um
proc leaf_diameter {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend points [pin_xy $iterm] }
    }
    set widest 0.0
    foreach a $points {
        foreach b $points {
            set widest [expr {max($widest, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
        }
    }
    return [ord::dbu_to_microns [expr {round($widest)}]]
}

# Parasitics

# Return the resistance in ohm/um and the capacitance in pF/um of the kit update's signal wires
# and of clock wires on M5, as its setRC.tcl gives them in kohm/um and fF/um
proc kit_wire_rc {setrc} {
    set handle [open $setrc]
    set text [read $handle]
    close $handle
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> signal_r signal_c]
        || ![regexp {set_layer_rc -layer M5 -resistance (\S+) -capacitance (\S+)} $text -> clock_r clock_c]} {
        error "kit_wire_rc: no signal or M5 wire RC in $setrc"
    }
    return [dict create signal [list [expr {$signal_r * 1e3}] [expr {$signal_c * 1e-3}]] \
        clock [list [expr {$clock_r * 1e3}] [expr {$clock_c * 1e-3}]]]
}

# Write the stubs that join the new pins of grown nets to their extraction
# Each new pin hangs on the node of the net's nearest released pin through a straight wire of
# the Manhattan distance, with the kit update's RC, so that a new leaf on a long branch arrives
# as late as that point of the branch does. A line holds the net, the new pin's SPEF name, the
# released pin's instance and pin (or port and an empty pin), and the stub's ohm and pF.
proc write_stubs {grown wire_rc path} {
    global start_net_pins
    set handle [open $path w]
    dict for {name net} $grown {
        set old [dict create {*}[concat {*}[lmap pin [dict get $start_net_pins $name] { list $pin 1 }]]]
        set released {}
        foreach iterm [$net getITerms] {
            if {[dict exists $old [$iterm getName]]} { lappend released [list [pin_xy $iterm] [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
        }
        foreach port [$net getBTerms] { lappend released [list [port_xy $port] [$port getName] ""] }
        lassign [dict get $wire_rc [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]] ohm pf
        foreach iterm [$net getITerms] {
            if {[dict exists $old [$iterm getName]]} continue
            set xy [pin_xy $iterm]
            set nearest [lindex $released 0]
            foreach entry $released {
                if {[distance [lindex $entry 0] $xy] < [distance [lindex $nearest 0] $xy]} { set nearest $entry }
            }
            set length [ord::dbu_to_microns [expr {round([distance [lindex $nearest 0] $xy])}]]
            set pin "[string map {$ \\$} [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
            puts $handle [join [list [string map {\\ {}} $name] $pin [string map {\\ {}} [lindex $nearest 1]] [lindex $nearest 2] \
                [expr {max(1e-3, $ohm * $length)}] [expr {$pf * $length}] [expr {[$iterm isOutputSignal] ? "O" : "I"}]]]
        }
    }
    close $handle
}

# Write a SPEF of the start extraction with the estimates of the changed nets in place of theirs
# The names file lists the changed nets, one a line without escapes. The estimate is written in
# fF and kohm, the extraction in pF and ohm, so the estimated sections are scaled as they move.
# The stubs file extends the extracted sections of grown nets by their new pins.
proc merge_spef {names start estimate target {stubs ""}} {
    if {$stubs eq ""} { set stubs /dev/null }
    exec awk {
        FILENAME == ARGV[1] {
            stub_count[$1]++
            k = stub_count[$1]
            stub_pin[$1, k] = $2; stub_inst[$1, k] = $3; stub_term[$1, k] = $4
            stub_ohm[$1, k] = $5; stub_pf[$1, k] = $6; stub_dir[$1, k] = $7
            if (NF == 6) { stub_term[$1, k] = ""; stub_ohm[$1, k] = $4; stub_pf[$1, k] = $5; stub_dir[$1, k] = $6 }
            next
        }
        FILENAME == ARGV[2] { changed[$1] = 1; next }
        FILENAME == ARGV[3] {
            if ($1 == "*D_NET") {
                name = $2
                gsub(/\\/, "", name)
                keep = (name in changed)
                section = ""
                if (keep) { $3 = $3 * 0.001; moved = moved $0 "\n" }
                next
            }
            if (!keep) next
            if ($1 == "*CONN" || $1 == "*CAP" || $1 == "*RES") section = $1
            else if ($1 == "*END") keep = 0
            else if (section == "*CAP" && NF >= 3) $NF = $NF * 0.001
            else if (section == "*RES" && NF >= 4) $NF = $NF * 1000
            moved = moved $0 "\n"
            next
        }
        /^\*NAME_MAP/ { in_map = 1 }
        in_map && /^\*[0-9]/ {
            name = $2
            gsub(/\\/, "", name)
            node[name] = $1
            if (name in changed) skip[$1] = 1
            if (name in stub_count) grown[$1] = name
        }
        /^\*D_NET/ {
            in_map = 0
            if ($2 in skip) skipping = 1
            growing = ($2 in grown) ? grown[$2] : ""
            if (growing != "") {
                for (k = 1; k <= stub_count[growing]; k++) $3 += stub_pf[growing, k]
            }
        }
        !skipping && growing != "" && $1 == "*CAP" {
            for (k = 1; k <= stub_count[growing]; k++) print "*I " stub_pin[growing, k] " " stub_dir[growing, k]
        }
        !skipping && growing != "" && $1 == "*RES" {
            for (k = 1; k <= stub_count[growing]; k++) print 90000 + k " " stub_pin[growing, k] " " stub_pf[growing, k]
        }
        !skipping && growing != "" && $1 == "*END" {
            for (k = 1; k <= stub_count[growing]; k++) {
                inst = stub_inst[growing, k]
                from = (stub_term[growing, k] == "") ? ((inst in node) ? node[inst] : inst) : node[inst] ":" stub_term[growing, k]
                print 90000 + k " " from " " stub_pin[growing, k] " " stub_ohm[growing, k]
            }
            growing = ""
        }
        !skipping { print }
        skipping && /^\*END/ { skipping = 0 }
        END { printf "%s", moved }
    } $stubs $names $estimate $start > $target
}

# Write the names of a dict's nets without escapes, one a line
proc write_net_names {nets path} {
    set handle [open $path w]
    foreach name [dict keys $nets] { puts $handle [string map {\\ {}} $name] }
    close $handle
}

# Repair

# Give the prefix to every instance and net that a repair added
# Returns the renamed instances.
proc rename_added {block before_insts before_nets} {
    set renamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name] || [string match eco_v2_* $name]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        set new_name eco_v2_[string map {/ _} $name]
        if {[$block findInst $new_name] ne "NULL"} { error "rename_added: $new_name exists" }
        $inst rename $new_name
        lappend renamed $inst
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $before_nets $name] || [string match eco_v2_* $name]} continue
        if {[llength [$net getBTerms]]} continue
        set new_name eco_v2_[string map {/ _} $name]
        if {[$block findNet $new_name] ne "NULL"} { error "rename_added: net $new_name exists" }
        $net rename $new_name
    }
    return $renamed
}

# Feed the new loads of a released net through a buffer of their own, placed at the net's pin
# nearest to them, and return the buffer
proc tap_new_loads {net new_set index} {
    global block db buffer_cell
    set released {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[dict exists $new_set [[$iterm getInst] getName]]} {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        } elseif {[[$iterm getInst] isPlaced]} {
            lappend released [pin_xy $iterm]
        }
    }
    foreach port [$net getBTerms] { lappend released [port_xy $port] }
    set centre [centroid [lmap iterm $loads { pin_xy $iterm }]]
    set nearest [lindex $released 0]
    foreach point $released {
        if {[distance $point $centre] < [distance $nearest $centre]} { set nearest $point }
    }
    set tap [odb::dbInst_create $block [$db findMaster [lindex $buffer_cell 0]] eco_v2_tap_$index]
    set output [odb::dbNet_create $block eco_v2_tapnet_$index]
    [$tap findITerm [lindex $buffer_cell 1]] connect $net
    [$tap findITerm [lindex $buffer_cell 2]] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    move_to [dict create [$tap getName] $nearest]
    return $tap
}

# Return the released nets that reach new loads farther than a distance from their own pins
proc far_new_loads {block new_set reach} {
    set nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $new_set [[$driver getInst] getName]]} continue
        set released {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[dict exists $new_set [[$iterm getInst] getName]]} {
                if {[$iterm isInputSignal]} { lappend loads [pin_xy $iterm] }
            } elseif {[[$iterm getInst] isPlaced]} {
                lappend released [pin_xy $iterm]
            }
        }
        foreach port [$net getBTerms] { lappend released [port_xy $port] }
        if {![llength $loads] || ![llength $released]} continue
        foreach load $loads {
            set gap [tcl::mathfunc::min {*}[lmap point $released { distance $point $load }]]
            if {$gap > $reach} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Return the names of every instance and net of a block, as dicts
proc block_names {block} {
    set insts [dict create]
    foreach inst [$block getInsts] { dict set insts [$inst getName] 1 }
    set nets [dict create]
    foreach net [$block getNets] { dict set nets [$net getName] 1 }
    return [list $insts $nets]
}

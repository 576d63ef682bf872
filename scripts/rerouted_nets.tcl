# Nets rerouted by an ECO

# Run as: START_DATABASE=build/amrum_spf_eco/final.odb ECO_DATABASE=.../final.odb openroad -no_init -exit scripts/rerouted_nets.tcl
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set start_path [setting START_DATABASE build/amrum_spf_eco/final.odb]
set eco_path [setting ECO_DATABASE build/amrum_spf_v2/final.odb]
set shown_limit [setting REROUTED_SHOWN 10]
foreach path [list $start_path $eco_path] {
    if {![file exists $path]} {
        puts "rerouted_nets: FAIL no file $path"
        exit 1
    }
}

set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Join the pieces of a layer's track that overlap or touch
# A wire written again with other break points then compares equal to the original.
proc merge_segments {segments} {
    set runs [dict create]
    foreach segment $segments {
        lassign $segment layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
            dict lappend runs [list $layer H $y0 $y1] [list $x0 $x1]
        } else {
            dict lappend runs [list $layer V $x0 $x1] [list $y0 $y1]
        }
    }
    set merged {}
    dict for {track spans} $runs {
        set spans [lsort -integer -index 0 $spans]
        lassign [lindex $spans 0] low high
        foreach span [lrange $spans 1 end] {
            lassign $span from to
            if {$from <= $high} {
                set high [expr {max($high, $to)}]
            } else {
                lappend merged [list {*}$track $low $high]
                lassign $span low high
            }
        }
        lappend merged [list {*}$track $low $high]
    }
    return $merged
}

# Return a net's wiring as a sorted list of merged segments, vias, patches and special boxes
proc net_wiring {net} {
    set segments {}
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            lappend shapes [list special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [lsort $shapes]
    }

    # Take segments and vias from the path shapes
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via [$via getName] {*}$box]
            } else {
                lappend segments [list [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }

    # Take the patches, which the path iterator skips
    # The decoder gives each patch's point and layer but not its offsets, which are read from the
    # raw entries (opcode 14 and three operands) in the same order. The raw entries are read only
    # up to the last patch, because reading past the end of a wire crashes.
    set anchors {}
    $::decoder begin $wire
    while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$::decoder getPoint] 0 1]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend anchors [list [[$::decoder getLayer] getName] {*}$point]
        }
    }
    set entry 0
    foreach anchor $anchors {
        while {([$wire getOpcode $entry] & 0x1F) != 14} { incr entry }
        lassign $anchor layer x y
        set offsets [lmap index {0 1 2 3} { $wire getData [expr {$entry + $index}] }]
        lassign $offsets dx0 dy0 dx1 dy1
        lappend shapes [list patch $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr entry 4
    }
    return [lsort [concat [merge_segments $segments] $shapes]]
}

# Read each instance's master and each signal net's pins and wiring
# Taps, fill and decap are left out of the instances, as the ECO may fill the rows again.
proc read_design {path} {
    puts "rerouted_nets: reading $path"
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set masters [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set masters [$inst getName] $master
    }
    set nets [dict create]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] {
            lappend pins [list port [$bterm getName]]
        }
        set wiring [net_wiring $net]
        if {[llength $wiring]} { incr routed }
        dict set nets [$net getName] [list [lsort $pins] $wiring]
    }
    odb::dbDatabase_destroy $database
    puts "rerouted_nets:   [dict size $masters] instances, [dict size $nets] signal nets, $routed with wiring"
    return [list $masters $nets $routed]
}
lassign [read_design $start_path] start_masters start_nets start_routed
lassign [read_design $eco_path] eco_masters eco_nets eco_routed
if {!$start_routed} {
    puts "rerouted_nets: FAIL $start_path holds no signal wiring to compare with"
    exit 1
}

# Find the new and resized instances
set changed_insts [dict create]
dict for {name master} $eco_masters {
    if {![dict exists $start_masters $name] || [dict get $start_masters $name] ne $master} {
        dict set changed_insts $name 1
    }
}
puts "rerouted_nets: [dict size $changed_insts] new or resized instances"

# Compare every signal net's wiring with the start's
# A net of a new or changed cell is new, has a changed pin set, or has a pin on a new or resized
# instance. Any other net must keep its wiring exactly.
set rerouted 0
set new_nets 0
set pin_changes 0
set on_changed 0
set offenders {}
dict for {name entry} $eco_nets {
    lassign $entry pins wiring
    if {![dict exists $start_nets $name]} {
        if {[llength $wiring]} {
            incr rerouted
            incr new_nets
        }
        continue
    }
    lassign [dict get $start_nets $name] start_pins start_wiring
    if {$wiring eq $start_wiring} continue
    incr rerouted
    if {$pins ne $start_pins} {
        incr pin_changes
        continue
    }
    set touched 0
    foreach pin $pins {
        if {[dict exists $changed_insts [lindex $pin 0]]} {
            set touched 1
            break
        }
    }
    if {$touched} {
        incr on_changed
    } else {
        lappend offenders [list $name [llength $start_wiring] [llength $wiring] [llength $pins]]
    }
}
set removed_nets 0
dict for {name entry} $start_nets {
    if {![dict exists $eco_nets $name]} { incr removed_nets }
}

# Report
puts "rerouted_nets: $rerouted of [dict size $eco_nets] signal nets rerouted against the start, $removed_nets removed"
puts "rerouted_nets:   $new_nets new, $pin_changes with changed pins, $on_changed on a new or resized instance, [llength $offenders] of no new or changed cell"
foreach offender [lrange $offenders 0 [expr {$shown_limit - 1}]] {
    lassign $offender name before after pin_count
    puts [format "rerouted_nets:   rerouted %-48s %3d pins, %4d shapes before, %4d after" $name $pin_count $before $after]
}
if {[llength $offenders]} {
    puts "rerouted_nets: FAIL [llength $offenders] rerouted nets are not nets of a new or changed cell"
    exit 1
}
puts "rerouted_nets: PASS no net rerouted outside the new and changed cells ($rerouted rerouted)"

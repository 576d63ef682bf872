# Bad inputs for the ECO checks: changes planted in a routed database

# Run as: PLANT_DATABASE=in.odb PLANT_OUTPUT=out.odb openroad -no_init -exit tests/cases/plant_eco_changes.tcl
# PLANT_BUFFERS buffers go in front of loads and PLANT_RESIZED inverters are resized, with their nets
# routed again, as an ECO would. PLANT_REROUTED nets of no changed cell are routed again, on which
# scripts/rerouted_nets.tcl must fail, and PLANT_BANNED inverters become INVx1, on which
# scripts/eco_counts.tcl must fail. The wires are drawn pin to pin on M2 and M3, without regard to
# spacing, because the checks compare wiring and cells, not rules. With PLANT_START_DATABASE, only
# nets that kept their pins and cells since that start are taken, so that a planted change never
# lands on a change that the ECO made.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set input [setting PLANT_DATABASE build/amrum_spf_eco/final.odb]
set output $::env(PLANT_OUTPUT)
set buffer_count [setting PLANT_BUFFERS 6]
set resized_count [setting PLANT_RESIZED 1]
set rerouted_count [setting PLANT_REROUTED 0]
set banned_count [setting PLANT_BANNED 0]

# Record the start's pins and masters
set start_pins [dict create]
set start_masters [dict create]
set start_path [setting PLANT_START_DATABASE ""]
if {$start_path ne ""} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $start_path
    set start_block [[$start getChip] getBlock]
    foreach inst [$start_block getInsts] {
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$start_block getNets] {
        dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    odb::dbDatabase_destroy $start
    puts "plant_eco_changes: nets taken only where unchanged since $start_path"
}

read_db $input
set block [ord::get_db_block]
set database [ord::get_db]
set tech [$database getTech]
set m1 [$tech findLayer M1]
set via12 [$tech findVia VIA12]
set via23 [$tech findVia VIA23]
set encoder [odb::dbWireEncoder]

# Return the centre of a pin's largest shape
# The centre of a pin's bounding box can lie on another pin of the cell.
proc pin_point {iterm} {
    set best {}
    set area -1
    foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        set size [expr {([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
        if {$size > $area} {
            set area $size
            set best [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
    }
    return $best
}

# Draw a net again from its driver to each load, along M2 and then M3
proc route_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} { error "plant_eco_changes: [$net getName] has no driver" }
    lassign [pin_point $driver] x0 y0
    set wire [odb::dbWire_create $net]
    $::encoder begin $wire
    foreach load $loads {
        lassign [pin_point $load] x1 y1
        $::encoder newPath $::m1 ROUTED
        $::encoder addPoint $x0 $y0
        $::encoder addTechVia $::via12
        if {$x1 != $x0} { $::encoder addPoint $x1 $y0 }
        $::encoder addTechVia $::via23
        if {$y1 != $y0} { $::encoder addPoint $x1 $y1 }
        $::encoder addTechVia $::via23
        $::encoder addTechVia $::via12
    }
    $::encoder end
}

# Find small signal nets of standard cells, spread over the block
# Clock nets, ports and macro pins are left alone.
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 4} continue
    set outputs 0
    set usable 1
    foreach iterm $iterms {
        if {[[$iterm getInst] isBlock] || [$iterm isClocked]} { set usable 0 }
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { incr outputs }
    }
    if {$usable && $start_path ne ""} {
        set name [$net getName]
        set pins [lsort [lmap iterm $iterms { $iterm getName }]]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} { set usable 0 }
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $start_masters $inst_name] || [dict get $start_masters $inst_name] ne [[$inst getMaster] getName]} {
                set usable 0
            }
        }
    }
    if {$usable && $outputs == 1} { lappend candidates $net }
}
set wanted [expr {$buffer_count + $resized_count + $rerouted_count + $banned_count}]
if {[llength $candidates] < 2 * $wanted} {
    error "plant_eco_changes: only [llength $candidates] candidate nets for $wanted changes"
}
set step [expr {[llength $candidates] / (2 * $wanted)}]
set picks {}
for {set i 0} {$i < 2 * $wanted} {incr i} {
    lappend picks [lindex $candidates [expr {$i * $step}]]
}
puts "plant_eco_changes: [llength $candidates] candidate nets, every ${step}th taken"

# Return whether a net touches an instance already used
set used [dict create]
proc is_free {net} {
    foreach iterm [$net getITerms] {
        if {[dict exists $::used [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}
proc take {net} {
    foreach iterm [$net getITerms] {
        dict set ::used [[$iterm getInst] getName] 1
    }
}

# Insert buffers in front of loads
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set inserted 0
foreach net $picks {
    if {$inserted == $buffer_count} break
    if {![is_free $net]} continue
    take $net
    set load ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} { set load $iterm }
    }
    set load_inst [$load getInst]
    set buffer [odb::dbInst_create $block $buffer_master plant_buffer_$inserted]
    $buffer setLocation {*}[$load_inst getLocation]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block plant_net_$inserted]
    $load disconnect
    $load connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    route_net $net
    route_net $new_net
    dict set used plant_buffer_$inserted 1
    incr inserted
}
puts "plant_eco_changes: $inserted buffers inserted, their nets routed again"

# Resize drivers, or make them banned inverters
# The new master keeps the pins, so the banned swap keeps its wiring.
proc swap_driver {net master_name reroute} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set inst [$iterm getInst] }
    }
    if {![regexp {^INVx[0-9]+_} [[$inst getMaster] getName]]} { return "" }
    set old [[$inst getMaster] getName]
    $inst swapMaster [$::database findMaster $master_name]
    if {$reroute} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getNet] getSigType] eq "SIGNAL"} { route_net [$iterm getNet] }
        }
    }
    return "[$inst getName] $old -> $master_name"
}
set resized {}
set banned {}
foreach net $candidates {
    if {[llength $resized] == $resized_count && [llength $banned] == $banned_count} break
    if {![is_free $net]} continue
    if {[llength $resized] < $resized_count} {
        set change [swap_driver $net INVx3_ASAP7_75t_R 1]
        if {$change ne ""} { lappend resized $change; take $net }
    } else {
        set change [swap_driver $net INVx1_ASAP7_75t_R 0]
        if {$change ne ""} { lappend banned $change; take $net }
    }
}
foreach change $resized { puts "plant_eco_changes: resized $change, its nets routed again" }
foreach change $banned { puts "plant_eco_changes: banned cell $change" }
if {[llength $resized] < $resized_count || [llength $banned] < $banned_count} {
    error "plant_eco_changes: found [llength $resized] inverters to resize and [llength $banned] to ban"
}

# Route nets of untouched cells again
set rerouted 0
foreach net [lreverse $picks] {
    if {$rerouted == $rerouted_count} break
    if {![is_free $net]} continue
    take $net
    route_net $net
    puts "plant_eco_changes: untouched net [$net getName] routed again"
    incr rerouted
}
if {$rerouted < $rerouted_count} {
    error "plant_eco_changes: found $rerouted untouched nets of $rerouted_count"
}

write_db $output
puts "plant_eco_changes: wrote $output"

# Floorplan and scan targets

source flow/amrum_spf/setup.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/4_place.odb"}]
set passed 0
set failed 0

proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Open the placed design
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    puts "floorplan: 0 passed, 1 failed"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Check the flow's settings
verdict settings [expr {$core_utilization == 0.52 && $core_aspect == 2.0 && $signal_layers eq {M1 M7}}] \
    "core_utilization $core_utilization, core_aspect $core_aspect, signal_layers $signal_layers"

# Check the outline
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio - 2.0) <= 0.005 * 2.0}] \
    [format "die %.3f x %.3f um (%.0f um2), %.4f:1, long side horizontal, 0.5%% allowed" $die_width $die_height [expr {$die_width * $die_height}] $ratio]

# Sort instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} { incr unplaced }
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

# Check utilization at the floorplan
# The core is sized for the synthesized cells, flops counted as their scan twins, and the macros
# at 52%. Taps come after sizing and are left out. The floorplan database is opened beside the
# placed one.
set floorplan_path [expr {[info exists ::env(FLOORPLAN_DATABASE)] ? $::env(FLOORPLAN_DATABASE) : "$build_dir/2_floorplan.odb"}]
if {[file exists $floorplan_path]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set synth_area 0.0
    foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set floorplan_utilization [expr {100.0 * $synth_area / $core_area}]
    verdict utilization [expr {abs($floorplan_utilization - 52.0) <= 1.5}] \
        [format "%.1f%% at the floorplan (synthesized cells as scan twins and macros %.0f um2, core %.0f um2), band 50.5 to 53.5%%" \
            $floorplan_utilization $synth_area $core_area]
} else {
    verdict utilization 0 "floorplan database $floorplan_path is missing"
}

# Report utilization after placement and routing
# These grow by the tree, repair and taps, and are reported beside the floorplan's figure.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "INFO placed utilization: %.1f%% (cells and taps %.0f um2, macros %.0f um2) in %s" $utilization $cell_area $macro_area $database]
set routed_path [expr {[info exists ::env(ROUTED_DATABASE)] ? $::env(ROUTED_DATABASE) : "$build_dir/final.odb"}]
if {[file exists $routed_path]} {
    set routed_db [odb::dbDatabase_create]
    odb::read_db $routed_db $routed_path
    set routed_area 0.0
    foreach inst [[[$routed_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set routed_area [expr {$routed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "INFO routed utilization: %.1f%% (cells, taps and macros %.0f um2) in %s" [expr {100.0 * $routed_area / $core_area}] $routed_area $routed_path]
} else {
    puts "INFO routed utilization: not measured, $routed_path is missing"
}

# Find the macros by instance name
set tables {}
set banks {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_lane\[(\d+)\]\.} $name -> lane]} {
        lappend tables [list $lane $inst]
    } elseif {[regexp {^u_verify\[(\d+)\]\.} $name -> bank]} {
        lappend banks [list $bank $inst]
    }
}
set tables [lmap entry [lsort -integer -index 0 $tables] { lindex $entry 1 }]
set banks [lmap entry [lsort -integer -index 0 $banks] { lindex $entry 1 }]
verdict macro_count [expr {[llength $tables] == 8 && [llength $banks] == 2 && [llength $macros] == 10}] \
    "[llength $tables] table macros, [llength $banks] fragment macros, [llength $macros] in all"

# Return the side of a macro that holds its pins, which are on the west edge unmirrored
proc pin_side {inst} {
    return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

# Check macro orientation and order
# Even lanes face east and odd lanes west, so that each pair faces across its channel.
set problems {}
set previous_x -1
foreach inst $tables {
    set lane [lsearch $tables $inst]
    set box [$inst getBBox]
    set expected [expr {$lane % 2 ? "west" : "east"}]
    if {[pin_side $inst] ne $expected} { lappend problems "lane $lane pins [pin_side $inst]" }
    if {[$box xMin] <= $previous_x} { lappend problems "lane $lane not east of lane [expr {$lane - 1}]" }
    if {[microns [expr {[$core yMax] - [$box yMax]}]] > 2.0} { lappend problems "lane $lane off the north edge" }
    set previous_x [$box xMin]
    # Hold each channel near its 17 um
    # A channel under 16.2 um keeps less than 14 um of row inside the halos, so cut_rows drops its rows and the capture registers leave the macro pins.
    if {$lane % 2} {
        set channel [microns [expr {[$box xMin] - [[[lindex $tables [expr {$lane - 1}]] getBBox] xMax]}]]
        if {$channel < 16.2 || $channel > 18.0} { lappend problems [format "channel %d-%d is %.2f um" [expr {$lane - 1}] $lane $channel] }
    }
}
if {[llength $banks] == 2} {
    lassign $banks bank0 bank1
    if {[pin_side $bank0] ne "east" || [pin_side $bank1] ne "west"} { lappend problems "fragment banks do not face" }
    if {[[$bank0 getBBox] xMax] >= [[$bank1 getBBox] xMin]} { lappend problems "bank 0 not west of bank 1" }
    # Hold the bank pair to the south-east quarter
    # The pair ends under lane 6, clear of the channel of lanes 6 and 7, so it is judged by its east edge.
    foreach bank $banks {
        if {[[$bank getBBox] yMin] - [$core yMin] > [$core dy] / 4} {
            lappend problems "[$bank getName] not on the south edge"
        }
    }
    if {[$core xMax] - [[$bank1 getBBox] xMax] > [$core dx] / 4} {
        lappend problems "fragment banks not in the south-east corner"
    }
}
verdict macro_orientation [expr {$problems eq {} && [llength $tables] == 8}] \
    [expr {$problems eq {} ? "table pairs and fragment banks face their channels" : [join $problems ", "]}]

# Check keep-outs
# Rows must stop short of every macro by the flow's halo, so that legalization keeps cells out.
# Global placement alone may still overlap a halo, so cells are not judged here.
set halo_x [expr {round([lindex $macro_halo 0] * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round([lindex $macro_halo 1] * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x + 1}]
    set y0 [expr {[$box yMin] - $halo_y + 1}]
    set x1 [expr {[$box xMax] + $halo_x - 1}]
    set y1 [expr {[$box yMax] + $halo_y - 1}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            lappend intruders "row [$row getName] at [$inst getName]"
        }
    }
}
verdict keepouts [expr {$halo_x > 0 && $halo_y > 0 && $intruders eq {}}] \
    [expr {$intruders eq {} ? "halo $macro_halo um clear on every macro" : "[llength $intruders] intrusions, first [lrange $intruders 0 2]"}]

# Check pin sides
set misplaced {}
set pin_layers {}
set sides {in_* west hit_* east reg_* south scan_* south clk_* south rst_* south}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides { if {[string match $pattern $name]} { set expected $side; break } }
    set pins [$bterm getBPins]
    if {$pins eq {}} { lappend misplaced "$name unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
            set side ""
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box yMax] == [$die yMax]} { set side north }
            if {$expected eq "" || $side ne $expected} { lappend misplaced "$name on ${side}, wants $expected" }
        }
    }
}
verdict pin_sides [expr {$misplaced eq {}}] \
    [expr {$misplaced eq {} ? "in_* west, hit_* east, reg_*, scan_*, clk_*, rst_* south" : "[llength $misplaced] wrong, first [lrange $misplaced 0 2]"}]

# Check routing layers
# Signals and their pins stay on M1 to M7. M8 and M9 carry only the supplies.
set high {}
foreach layer [dict keys $pin_layers] {
    if {$layer in {M8 M9 Pad}} { lappend high "pin on $layer" }
}
# A routed net's wire is decoded path by path; a via counts by its top layer.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[[$decoder getTechVia] getTopLayer] getName]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set layer [[[$decoder getVia] getTopLayer] getName]
            } else {
                continue
            }
            if {$layer in {M8 M9 Pad}} { lappend high "[$net getName] routed on $layer"; break }
        }
    }
    if {[$net getSWires] ne {}} { lappend high "[$net getName] has special wires" }
}
verdict routing_layers [expr {$high eq {} && $signal_layers eq {M1 M7}}] \
    [expr {$high eq {} ? "signals on $signal_layers, supplies alone on M8 and M9" : "[llength $high] faults, first [lrange $high 0 2]"}]

# Trace the scan chains from scan_in to scan_out
# Port, repair and hold buffers may stand between neighbours, so the trace passes through buffers.
source flow/lib/scan_procs.tcl

proc scan_successor {net last depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $last} { return [$iterm getInst] }
    }
    if {$depth >= 12} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} { continue }
        set found [scan_successor $output $last [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc reaches_port {net port depth} {
    if {[$port getNet] eq $net} { return 1 }
    if {$depth >= 12} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $port [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}

set lengths {}
set problems {}
set on_chain 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= 100000} {
        set next [scan_successor $net $last 0]
        if {$next eq ""} { break }
        incr length
        dict set clocks [root_clock [$next findITerm CLK]] 1
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$length == 0 || $out eq "NULL" || $net eq "NULL" || ![reaches_port $net $out 0]} {
        lappend problems "chain $index does not reach scan_out\[$index\] ($length flops)"
    } else {
        set expected [expr {$index < 7 ? "clk_core" : "clk_reg"}]
        if {[dict keys $clocks] ne $expected} { lappend problems "chain $index clocks [dict keys $clocks]" }
        if {[crosses_domain $last $expected]} { lappend problems "chain $index ends on a crossing flop [$last getName]" }
    }
    lappend lengths $length
    incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![regexp {^u_(core|in|hit|reg)_reset_sync\.} [$inst getName]]} {
        lappend problems "[$inst getName] is not a scan flop"
    }
}
if {$on_chain != $scan_flops} { lappend problems "$on_chain of $scan_flops scan flops on chains" }

# Check balance of the clk_core chains
# Chains 0 to 6 are cut by count, so they may differ by 2% of their mean and one flop.
set core_lengths [lrange $lengths 0 6]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 7.0}]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 0.02 * $mean + 1} { lappend problems "clk_core chains spread by $spread flops" }
verdict scan_chains [expr {$problems eq {}}] \
    [expr {$problems eq {} ? "8 chains, lengths $lengths, $scan_flops scan flops" : "[join [lrange $problems 0 3] {, }] (lengths $lengths)"}]

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]

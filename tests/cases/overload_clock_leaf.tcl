# Bad input for the version-2 clock report: new flops hung on an existing clock leaf

# Run as: OVERLOAD_OUTPUT=out.odb openroad -no_init -exit tests/cases/overload_clock_leaf.tcl
# OVERLOAD_FLOPS scan flops (34 by default, about the number that version 2 adds) join the leaf of
# OVERLOAD_SINK, in free sites near the leaf buffer, with wires drawn from it on M2 and M3.
# The leaf then drives about 55 sinks, and the clock-pin slew at TT must pass the 60 ps limit.
# Extract the result with flow/lib/kit_update_extract.tcl into the SPEF beside it before the report.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set flop_count [setting OVERLOAD_FLOPS 34]
set sink_name [setting OVERLOAD_SINK {u_regs.core_rdata\[0\]$_SDFFCE_PP0P_}]

read_db [setting OVERLOAD_DATABASE build/amrum_spf_eco/final.odb]
set block [ord::get_db_block]
set database [ord::get_db]
set tech [$database getTech]
set sink [$block findInst $sink_name]
if {$sink eq "NULL"} { error "overload_clock_leaf: no instance $sink_name" }
set leaf [[$sink findITerm CLK] getNet]

# Find the leaf buffer and the leaf's own sinks
set driver ""
set sinks {}
foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
    } else {
        lappend sinks [$iterm getInst]
    }
}
puts "overload_clock_leaf: [$leaf getName] drives [llength $sinks] sinks from [[$driver getInst] getName]"

# Place the new flops in the free sites nearest the leaf buffer
# Fill is taken out where a flop goes, so that no pin of the flop touches another cell's.
set master [$database findMaster SDFHx1_ASAP7_75t_L]
set width [$master getWidth]
lassign [[$driver getInst] getLocation] driver_x driver_y
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [expr {abs([[$row getBBox] yMin] - $driver_y)}] $row
}]]
set occupied [dict create]
set fill [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [$box yMin]
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict lappend fill $key $inst
    } else {
        dict lappend occupied $key [list [$box xMin] [$box xMax]]
    }
}
set flops {}
foreach entry $rows {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set key [$row_box yMin]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $occupied $key] ? [lsort -integer -index 0 [dict get $occupied $key]] : {}}]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set free_from [$row_box xMin]
    foreach span $spans {
        lassign $span low high
        while {[llength $flops] < $flop_count} {
            set x [expr {[$row_box xMin] + (($free_from - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$x + $width > $low || abs($x - $driver_x) > 24000} break
            set flop [odb::dbInst_create $block $master "overload_flop_[llength $flops]"]
            $flop setOrient [$row getOrient]
            $flop setLocation $x $key
            $flop setPlacementStatus PLACED
            foreach supply {VDD VSS} { [$flop findITerm $supply] connect [$block findNet $supply] }
            lappend flops $flop
            set free_from [expr {$x + $width}]
        }
        set free_from [expr {max($free_from, $high)}]
    }
    if {[llength $flops] == $flop_count} break
}
if {[llength $flops] < $flop_count} { error "overload_clock_leaf: room for [llength $flops] flops of $flop_count" }
set covered [dict create]
foreach flop $flops {
    set box [$flop getBBox]
    set key [$box yMin]
    if {![dict exists $fill $key]} continue
    foreach inst [dict get $fill $key] {
        set other [$inst getBBox]
        if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} { dict set covered [$inst getName] $inst }
    }
}
dict for {name inst} $covered {
    odb::dbInst_destroy $inst
}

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

# Draw the new branches and join them to the leaf's wire
# The branches are encoded on a scratch net first, because the leaf's own wire is kept.
lassign [pin_point $driver] x0 y0
set scratch [odb::dbNet_create $block overload_scratch]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $scratch]
foreach flop $flops {
    lassign [pin_point [$flop findITerm CLK]] x1 y1
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addTechVia [$tech findVia VIA12]
    if {$x1 != $x0} { $encoder addPoint $x1 $y0 }
    $encoder addTechVia [$tech findVia VIA23]
    if {$y1 != $y0} { $encoder addPoint $x1 $y1 }
    $encoder addTechVia [$tech findVia VIA23]
    $encoder addTechVia [$tech findVia VIA12]
}
$encoder end
[$leaf getWire] append [$scratch getWire]
odb::dbNet_destroy $scratch
foreach flop $flops {
    [$flop findITerm CLK] connect $leaf
}
puts "overload_clock_leaf: [dict size $covered] fill cells removed"
puts "overload_clock_leaf: $flop_count flops added, [$leaf getName] now drives [expr {[llength [$leaf getITerms]] - 1}] sinks"

write_db $::env(OVERLOAD_OUTPUT)
puts "overload_clock_leaf: wrote $::env(OVERLOAD_OUTPUT)"

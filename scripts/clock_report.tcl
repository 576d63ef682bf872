# Clock insertion, skew and clock-pin slew

source flow/amrum_spf/setup.tcl
set_thread_count $thread_count

# Read the settings
# One session times one corner, so that no corner's clock mixes into another's.
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting DATABASE $build_dir/7_route.odb]
set corner [setting CORNER SS]
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set insertion_guard [setting INSERTION_GUARD_PS 340]
set skew_limit [setting SKEW_LIMIT_PS 80]
set skew_guard [setting SKEW_GUARD_PS 72]
set slew_limit [setting CLOCK_SLEW_LIMIT_PS 60]
set slew_guard [setting CLOCK_SLEW_GUARD_PS 54]
set slew_corner TT
set rc_dir [setting KIT_UPDATE_DIR $platform_dir]
if {![info exists cell_libs($corner)]} {
    error "corner $corner is not one of [array names cell_libs]"
}
puts "clock_report: $database at $corner"
if {$rc_dir ne $platform_dir} {
    puts "clock_report: RC settings and extraction rules of the kit update in $rc_dir"
}

# Load the corner's views and the database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
foreach sdc $sdc_func { read_sdc $sdc }
set_propagated_clock [all_clocks]

# Annotate parasitics
# A SPEF wins. A routed database is extracted, a placed one estimated with clock wires on M5.
source $rc_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[setting SPEF ""] ne ""} {
    read_spef $::env(SPEF)
    set source "SPEF $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_dir/rcx_patterns.rules
    set source "extracted with $rc_dir/rcx_patterns.rules"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "estimated from placement"
}
puts "clock_report: parasitics $source"

# Return the late arrival of the rising clock edge at a register clock pin, in ps
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

# Measure insertion delay and slew at every register and macro clock pin of a clock
# Slew is the larger of the rising and falling edge. The register figure leaves out the macros,
# as the clock-pin slew limit applies to registers, and the macros' figure is reported beside it.
proc measure_clock {clock} {
    set sinks {}
    set macros {}
    set register_slew {0 ""}
    set macro_slew {0 ""}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            error "$clock reaches $name without a propagated rising edge"
        }
        set slew [get_property $pin slew_max]
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        set is_macro [$master isBlock]
        lappend sinks [list $arrival $slew $pin $is_macro]
        if {$is_macro} {
            lappend macros [list $name $arrival $slew]
            if {$slew > [lindex $macro_slew 0]} { set macro_slew [list $slew $name] }
        } elseif {$slew > [lindex $register_slew 0]} {
            set register_slew [list $slew $name]
        }
    }
    if {![llength $sinks]} {
        error "$clock reaches no register"
    }
    set latencies [lmap sink $sinks { lindex $sink 0 }]
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [list [llength $sinks] $minimum $mean $maximum [expr {$maximum - $minimum}] $macros $register_slew $macro_slew $sinks]
}

# List the register clock pins over a slew bound by their driving cell
proc report_slew_drivers {clock sinks bound} {
    set over 0
    set drivers [dict create]
    foreach sink $sinks {
        lassign $sink arrival slew pin is_macro
        if {$is_macro || $slew <= $bound} continue
        incr over
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set key [expr {[llength $driver] ? [get_full_name $driver] : "port [get_full_name $net]"}]
        set worst $slew
        set count 1
        if {[dict exists $drivers $key]} {
            lassign [dict get $drivers $key] worst count cell fanout
            set worst [expr {max($worst, $slew)}]
            incr count
        } else {
            set cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "-"}]
            set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        }
        dict set drivers $key [list $worst $count $cell $fanout]
    }
    puts [format "clock_report: %s: %d register clock pins over %s ps, on %d drivers" $clock $over $bound [dict size $drivers]]
    set ranked {}
    dict for {driver entry} $drivers {
        lappend ranked [list $driver {*}$entry]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
        lassign $entry driver worst count cell fanout
        puts [format "clock_report:   %-50s %-24s fanout %3d, %3d pins over, worst %.1f ps" $driver $cell $fanout $count $worst]
    }
}

# List the sinks that lie outside a skew window at either end of the tree
proc report_skew_ends {clock sinks minimum maximum bound} {
    set early {}
    set late {}
    foreach sink $sinks {
        set arrival [lindex $sink 0]
        if {$arrival < $maximum - $bound} { lappend early $sink }
        if {$arrival > $minimum + $bound} { lappend late $sink }
    }
    puts [format "clock_report: %s: %d sinks arrive more than %s ps before the latest, %d more than %s ps after the earliest" \
        $clock [llength $early] $bound [llength $late] $bound]
    foreach sink [lrange [lsort -real -index 0 $early] 0 4] {
        puts [format "clock_report:   early %-50s %.1f ps" [get_full_name [lindex $sink 2]] [lindex $sink 0]]
    }
    foreach sink [lrange [lsort -real -decreasing -index 0 $late] 0 4] {
        puts [format "clock_report:   late  %-50s %.1f ps" [get_full_name [lindex $sink 2]] [lindex $sink 0]]
    }
}

# Return "met" or "missed" for a figure against an upper bound
proc judge {value bound} {
    return [expr {$value <= $bound ? "met" : "missed"}]
}

# Report both clocks
report_worst_slack -max -digits 1
set failed 0
foreach clock {clk_core clk_reg} {
    lassign [measure_clock $clock] count minimum mean maximum skew macros register_slew macro_slew sinks
    puts [format "clock_report: %s at %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $corner $count $minimum $mean $maximum $skew]
    foreach entry $macros {
        lassign $entry name arrival slew
        puts [format "clock_report:   %-40s %.1f ps (%+.1f against the mean), slew %.1f ps" \
            $name $arrival [expr {$arrival - $mean}] $slew]
    }

    # Report the worst clock-pin slew
    # The limit and the guard band apply at the typical corner, and the sign-off clocks check
    # holds the limit, so this report only compares.
    lassign $register_slew slew pin
    if {$corner eq $slew_corner} {
        puts [format "clock_report: %s clock-pin slew %.1f ps at %s, %s: limit %s ps %s, guard %s ps %s" \
            $clock $slew $corner $pin $slew_limit [judge $slew $slew_limit] $slew_guard [judge $slew $slew_guard]]
        if {$slew > $slew_guard} {
            report_slew_drivers $clock $sinks $slew_guard
        }
    } else {
        puts [format "clock_report: %s clock-pin slew %.1f ps at %s, %s: limit %s ps and guard %s ps apply at %s" \
            $clock $slew $corner $pin $slew_limit $slew_guard $slew_corner]
    }
    lassign $macro_slew slew pin
    if {$pin ne ""} {
        puts [format "clock_report: %s macro clock-pin slew %.1f ps at %s, %s" $clock $slew $corner $pin]
    }
    if {$clock ne "clk_core"} continue

    # Hold the core clock to the specification's limits and report the guard band
    puts [format "clock_report: clk_core insertion %.1f ps at %s: limit %s ps %s, guard %s ps %s" \
        $maximum $corner $insertion_limit [judge $maximum $insertion_limit] $insertion_guard [judge $maximum $insertion_guard]]
    puts [format "clock_report: clk_core skew %.1f ps at %s: limit %s ps %s, guard %s ps %s" \
        $skew $corner $skew_limit [judge $skew $skew_limit] $skew_guard [judge $skew $skew_guard]]
    if {$skew > $skew_guard} {
        report_skew_ends $clock $sinks $minimum $maximum $skew_guard
    }
    if {$maximum > $insertion_limit} {
        puts [format "clock_report: FAIL clk_core insertion %.1f ps at %s exceeds %s ps" $maximum $corner $insertion_limit]
        set failed 1
    }
    if {$skew > $skew_limit} {
        puts [format "clock_report: FAIL clk_core skew %.1f ps at %s exceeds %s ps" $skew $corner $skew_limit]
        set failed 1
    }
}

if {$failed} {
    exit 1
}
puts "clock_report: PASS at $corner"

# Clock insertion and skew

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
if {![info exists cell_libs($corner)]} {
    error "corner $corner is not one of [array names cell_libs]"
}
puts "clock_report: $database at $corner"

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
source $platform_dir/setRC.tcl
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
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set source "extracted"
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

# Measure the insertion delay at every register and macro clock pin of a clock
proc measure_clock {clock} {
    set latencies {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            error "$clock reaches [get_full_name $pin] without a propagated rising edge"
        }
        lappend latencies $arrival
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock]} {
            lappend macros [list [get_full_name $pin] $arrival]
        }
    }
    if {![llength $latencies]} {
        error "$clock reaches no register"
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [list [llength $latencies] $minimum $mean $maximum [expr {$maximum - $minimum}] $macros]
}

# Report both clocks
report_worst_slack -max -digits 1
set failed 0
foreach clock {clk_core clk_reg} {
    lassign [measure_clock $clock] count minimum mean maximum skew macros
    puts [format "clock_report: %s at %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $corner $count $minimum $mean $maximum $skew]
    foreach entry $macros {
        lassign $entry name arrival
        puts [format "clock_report:   %-40s %.1f ps (%+.1f against the mean)" $name $arrival [expr {$arrival - $mean}]]
    }
    if {$clock ne "clk_core"} continue

    # Hold the core clock to the specification's limits
    if {$maximum > $insertion_limit} {
        puts [format "clock_report: FAIL clk_core insertion %.1f ps at %s exceeds %s ps" $maximum $corner $insertion_limit]
        set failed 1
    } elseif {$maximum > $insertion_guard} {
        puts [format "clock_report: WARNING clk_core insertion %.1f ps at %s exceeds the %s ps guard band" $maximum $corner $insertion_guard]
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

# What-if setup timing at the slow corner

source flow/amrum_spf/setup.tcl
source flow/lib/checks.tcl
set_thread_count $thread_count
set database $::env(WHATIF_DB)
set spef $::env(WHATIF_SPEF)
set guard_ps [expr {[info exists ::env(SETUP_GUARD_PS)] ? $::env(SETUP_GUARD_PS) : 15.0}]
set listed_paths [expr {[info exists ::env(WHATIF_PATHS)] ? $::env(WHATIF_PATHS) : 30}]
puts "whatif: $database with $spef at SS"

# Load the slow corner and the database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty $lib
}
read_db $database

# Read the parasitics, then the functional constraints, then the parasitics again
# This is sign-off's order. The port budgets count from the mean clock arrival at the registers,
# which the constraints take when they are read: read before the parasitics, they took it on
# unextracted wires, and the kit-update ECO result of r35 read the hit port's setup at -21.5 ps
# where this order and sign-off read -8.7 ps. The SPEF is read again because a port load set by
# the constraints is timed wrongly until the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
foreach sdc $sdc_func {
    read_constraints $sdc
}
read_spef $spef

# Report the worst and total slack beside the limit and the guard band
set worst [worst_slack -max]
set total [total_negative_slack -max]
set limit_state [expr {$worst >= 0 ? "met" : "missed"}]
set guard_state [expr {$worst >= $guard_ps ? "met" : "missed"}]
puts [format "whatif: setup WNS %.1f ps, TNS %.1f ps at SS: limit 0 ps %s, guard %.0f ps %s" \
    $worst $total $limit_state $guard_ps $guard_state]

# Collect the endpoints below the guard band
set ends [find_timing_paths -path_delay max -slack_max $guard_ps -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
set failing 0
set instances [dict create]
set families [dict create]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} { incr failing }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    regsub -all {\[\d+\]} $endpoint {[*]} family
    dict lappend families $family $slack
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
}
puts [format "whatif: %d endpoints below the %.0f ps guard, %d below 0, %d cells on their worst paths" \
    [llength $ends] $guard_ps $failing [dict size $instances]]

# Group the endpoints by register or port name
foreach family [lsort [dict keys $families]] {
    set slacks [dict get $families $family]
    puts [format "whatif:   %-60s %4d endpoints, worst %.1f ps" $family [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# List the worst paths
puts [format "whatif: %-10s %-6s %-50s %s" slack stages endpoint startpoint]
foreach path_end [lrange $ends 0 [expr {$listed_paths - 1}]] {
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr stages }
    }
    puts [format "whatif: %-10.1f %-6d %-50s %s" [get_property $path_end slack] $stages \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}

# Show the worst path of each group in full
report_checks -path_delay max -fields {slew cap fanout} -digits 1

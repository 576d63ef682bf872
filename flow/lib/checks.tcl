# Stage checks

# Read an SDC and fail on any pattern that matches nothing, because a silent miss drops the constraint
proc read_constraints {path} {
    set commands {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::unchecked_$command
        proc ::$command {args} [string map [list @ $command] {
            set patterns [lindex $args end]
            if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
                foreach pattern $patterns {
                    if {![llength [::unchecked_@ {*}[lrange $args 0 end-1] -quiet $pattern]]} {
                        error "@ $pattern matches nothing"
                    }
                }
            }
            return [::unchecked_@ {*}$args]
        }]
    }
    set code [catch {read_sdc $path} message]
    foreach command $commands {
        rename ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$code} {
        error "$path: $message"
    }
    puts "Read $path with every name matched"
}

# Fail on endpoints without a constraint and other setup faults
proc check_constraints {} {
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
    if {!$clean} {
        error "check_setup found unconstrained or unclocked logic"
    }
    puts "check_setup is clean"
}

# Check that every macro is placed, fixed, on the grid, inside the core and apart from the others
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid at $x $y"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros are legal"
}

# Check that every supply pin of every instance is on a net and that each grid is whole
proc check_supplies {power ground} {
    check_supply_pins
    foreach net [list $power $ground] {
        check_power_grid -net $net
    }
}

# Check that every supply pin of every instance is on a net
# This is enough once the grid has passed, since the grid check alone takes minutes.
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    puts "every supply pin is connected"
}

# Repair slew, capacitance and fanout with a margin on the present parasitics, 10% unless given
# The scan enable reaches every flop but is constant under case analysis, so repair_design would
# skip it. Both test inputs are released for the repair, and the functional constraints are read
# again after it.
proc repair_design_rules {{slew_margin 10}} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $slew_margin -cap_margin 10
    foreach sdc $::sdc_func { read_constraints $sdc }
}

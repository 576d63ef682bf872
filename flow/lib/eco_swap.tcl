# Threshold-voltage swaps on a routed database
# Each cell of the kit comes in three threshold voltages (R, L and SL) with one outline, one pin
# shape and one wiring; only the implant differs. Swapping a cell between them moves no wire, so an
# ECO made of swaps alone keeps the routed database's wires and the extraction that was read, and
# needs no new detailed route. A swap to a faster twin repairs slew and setup, one to a slower
# twin repairs hold. Every swap is kept only if the pin or endpoint that asked for it improved and
# no limit around it broke; otherwise it is undone.

# The kit's threshold voltages, slowest first
set vt_order {R L SL}

# Swap an instance to another master and have its timing found again in full
# After a register's swap, OpenSTA's incremental update left the required times at its pins
# stale: on r19's routed database worst_slack read -850.8 ps at a swapped flop's scan input whose
# path ends, found afresh, met setup by 240 ps. Arrivals and required times are therefore
# invalidated after every swap; delays stay incremental.
proc vt_swap {inst master} {
    $inst swapMaster $master
    sta::arrivals_invalid
}

# Return the floors that a trial swap must keep: the design's worst setup and hold slack, or the
# margins if those are above them
proc design_floors {setup_margin hold_margin} {
    return [list [expr {min([worst_slack -max], $setup_margin)}] [expr {min([worst_slack -min], $hold_margin)}]]
}

# Return 1 if the design's worst setup and hold slack keep their floors
proc design_kept {floors} {
    lassign $floors setup_floor hold_floor
    return [expr {[worst_slack -max] >= $setup_floor - 0.05 && [worst_slack -min] >= $hold_floor - 0.05}]
}

# Return the threshold-voltage tag of a master name, or an empty string
proc vt_tag {name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} { return $tag }
    return ""
}

# Return 1 if a twin's name is barred from use
# A pattern that already matches the cell in place (SDF* for a scan flop) bars new use of such
# cells, not the swap of one in place; a pattern that names the twin alone (the kit update's
# banned cells) bars the swap.
proc vt_barred {name current} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name] && ![string match $pattern $current]} { return 1 }
    }
    return 0
}

# Return the twins of an instance's master, in the direction asked (faster or slower), nearest first
proc vt_twins {inst direction} {
    global vt_order
    set name [[$inst getMaster] getName]
    set tag [vt_tag $name]
    if {$tag eq ""} { return {} }
    set index [lsearch -exact $vt_order $tag]
    if {$direction eq "faster"} {
        set tags [lrange $vt_order [expr {$index + 1}] end]
    } else {
        set tags [lreverse [lrange $vt_order 0 [expr {$index - 1}]]]
    }
    set twins {}
    foreach other $tags {
        regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$other" twin_name
        if {[vt_barred $twin_name $name]} continue
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin eq "NULL"} continue
        if {[$twin getWidth] != [[$inst getMaster] getWidth] || [$twin getHeight] != [[$inst getMaster] getHeight]} continue
        lappend twins $twin
    }
    return $twins
}

# Return the database instance of an STA pin, or NULL for a port
proc pin_instance {pin} {
    if {[get_property $pin is_port]} { return "NULL" }
    return [[sta::sta_to_db_pin $pin] getInst]
}

# Return 1 for instances that a swap may not touch: macros, clock gates, cells that drive a clock
# net (the tree) and, unless allowed, registers
proc vt_fixed {inst {registers 0}} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    set name [$master getName]
    if {[string match ICG* $name] || [string match DLL* $name] || [string match DHL* $name]} { return 1 }
    if {!$registers && ([string match *DFF* $name] || [string match SDF* $name])} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Capture a report command's output as a string
proc vt_capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# Return the pins over the slew limit, each with its worst slack in ps, over every corner
# Every line of the report that names a pin is parsed; a line that cannot be read stops the ECO.
proc slew_violators {} {
    set text [vt_capture {report_check_types -max_slew -violators -digits 2}]
    set pins [dict create]
    set section 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match "max slew*" $line] || [string match "Pin*" $line] || [string match "---*" $line] || [string match "Pin *Limit*" $line]} {
            set section 1
            continue
        }
        if {!$section} continue
        if {[regexp {^(\S+)\s+(\S+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin corner limit slew slack]} {
            if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
                dict set pins $pin $slack
            }
            continue
        }
        error "slew_violators: unread line '$line'"
    }
    return $pins
}

# Return the driver of a load pin's net as a list of its instance and its STA pin, or an empty list
proc pin_driver {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} { set pins [get_ports -quiet $pin_name] }
    if {![llength $pins]} { error "pin_driver: no pin $pin_name" }
    set net [get_nets -quiet -of_objects $pins]
    if {![llength $net]} { return {} }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [list [pin_instance $driver] $driver]
    }
    return {}
}

# Repair slew by swapping each violating net's driver, register or gate, to a faster twin
# A faster driver shortens the hold paths through it, so a twin is taken only if the worst hold
# slack through the driver stays at the hold margin or where it was. Returns the number of swaps kept.
proc swap_for_slew {hold_margin} {
    set kept 0
    set tried [dict create]
    for {set round 0} {$round < 3} {incr round} {
        set violators [slew_violators]
        if {![dict size $violators]} break
        set progress 0
        dict for {pin slack} $violators {
            lassign [pin_driver $pin] inst driver
            if {$inst eq "" || $inst eq "NULL" || [vt_fixed $inst 1]} {
                puts [format "eco swap: slew at %s (%.1f ps) has no driver that a swap may touch" $pin $slack]
                continue
            }
            if {[dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set before [$inst getMaster]
            set best_slack $slack
            set best $before
            set hold_floor [expr {min($hold_margin, [pin_slack $driver min])}]
            set floors [design_floors 0 $hold_margin]
            foreach twin [vt_twins $inst faster] {
                vt_swap $inst $twin
                set now [dict get [concat [dict create $pin 1e9] [slew_violators]] $pin]
                if {$now > $best_slack && [pin_slack $driver min] >= $hold_floor && [design_kept $floors]} {
                    set best_slack $now
                    set best $twin
                }
            }
            vt_swap $inst $best
            if {$best eq $before} {
                puts [format "eco swap: slew at %s (%.1f ps): no faster twin of %s %s helps" $pin $slack [$inst getName] [$before getName]]
            } else {
                incr kept
                set progress 1
                puts [format "eco swap: slew %s %s -> %s (pin %s, %.1f ps to %s)" [$inst getName] \
                    [$before getName] [$best getName] $pin $slack \
                    [expr {$best_slack > 1e8 ? "met" : [format "%.1f ps" $best_slack]}]]
            }
        }
        if {!$progress} break
    }
    return $kept
}

# Return the worst path end at an endpoint (a pin or port), setup (max) or hold (min), or an
# empty string
# Path ends are read at once and dropped: a swap updates the timing and frees them, while the
# endpoint's pin stays (a swap keeps the instance's pins).
proc endpoint_path {endpoint min_max} {
    set ends [find_timing_paths -path_delay $min_max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    return [lindex $ends 0]
}

# Return the worst slack at an endpoint in ps, setup (max) or hold (min)
proc endpoint_slack {endpoint min_max} {
    set path_end [endpoint_path $endpoint $min_max]
    if {$path_end eq ""} { return 1e9 }
    return [get_property $path_end slack]
}

# Return the endpoints below a slack, worst first, setup (max) or hold (min)
proc failing_endpoints {min_max margin} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_property $path_end endpoint]
    }
    return $endpoints
}

# Return the cells on a path's data path, launch register excluded, in path order, each as a
# list of its instance and its output pin
proc path_instances {path_end} {
    set instances {}
    set seen [dict create]
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [pin_instance $pin]
        if {[dict exists $seen [$inst getName]] || [vt_fixed $inst]} continue
        dict set seen [$inst getName] 1
        lappend instances [list $inst $pin]
    }
    return $instances
}

# Repair setup at a path's launch and capture registers by swapping them to faster twins
# A register's threshold voltage sets its clock-to-output and its setup time. On r33 the what-if on
# the kit update's extraction missed by 2.2 ps at u_window_and.cand_window_any[5], a path of 21
# cells whose gates were all SLVT already and whose two registers were LVT, so that no gate swap
# was left. A launch register's twin stays if it raises the endpoint's slack and keeps the hold
# slack through its outputs at the margin or where it was; a capture register's twin stays if it
# raises the endpoint's slack and keeps the endpoint's hold slack at the margin. The endpoint's
# worst path is read afresh, since the gates' swaps free the path ends read before them. Returns
# the new slack and the number of swaps kept.
proc swap_registers_for_setup {endpoint margin hold_margin} {
    set kept 0
    set registers {}
    set path_end [endpoint_path $endpoint max]
    if {$path_end eq ""} { return [list 1e9 0] }
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
        lappend registers launch $start
    }
    if {![get_property $endpoint is_port]} {
        lappend registers capture $endpoint
    }
    foreach {role pin} $registers {
        if {$slack >= $margin} break
        set inst [pin_instance $pin]
        if {$inst eq "NULL" || [vt_fixed $inst 1]} continue
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        set hold_floor $hold_margin
        foreach output $outputs {
            set hold_floor [expr {min($hold_floor, [pin_slack $output min])}]
        }
        set before [$inst getMaster]
        set best $before
        set best_slack $slack
        set floors [design_floors -1e9 $hold_margin]
        foreach twin [vt_twins $inst faster] {
            vt_swap $inst $twin
            set now [endpoint_slack $endpoint max]
            set good [expr {$now > $best_slack + 0.05 && [design_kept $floors]}]
            if {$role eq "capture" && [endpoint_slack $endpoint min] < $hold_margin} { set good 0 }
            foreach output $outputs {
                if {[pin_slack $output min] < $hold_floor - 0.05} { set good 0 }
            }
            if {$good} {
                set best $twin
                set best_slack $now
            }
        }
        vt_swap $inst $best
        if {$best ne $before} {
            puts [format "eco swap: setup %s %s -> %s (%s %.1f -> %.1f ps, the %s register)" [$inst getName] \
                [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack $role]
            set slack $best_slack
            incr kept
        }
    }
    return [list $slack $kept]
}

# Repair setup by swapping cells of each failing path to faster twins
# Each endpoint below the margin has its worst path walked from the latest cell back; a swap stays
# if it raises the endpoint's slack. The hold slack at the same endpoint must stay above the hold
# margin. Where the gates leave the endpoint below the margin, its launch and capture registers
# are tried next. Returns the number of swaps kept.
proc swap_for_setup {margin hold_margin} {
    set kept 0
    for {set round 0} {$round < 4} {incr round} {
        set endpoints [failing_endpoints max $margin]
        if {![llength $endpoints]} break
        set progress 0
        foreach endpoint $endpoints {
            set path_end [endpoint_path $endpoint max]
            set slack [get_property $path_end slack]
            if {$slack >= $margin} continue
            foreach cell [lreverse [path_instances $path_end]] {
                lassign $cell inst output
                if {$slack >= $margin} break
                set before [$inst getMaster]
                set best $before
                set best_slack $slack
                set floors [design_floors -1e9 $hold_margin]
                foreach twin [vt_twins $inst faster] {
                    vt_swap $inst $twin
                    set now [endpoint_slack $endpoint max]
                    if {$now > $best_slack + 0.05 && [endpoint_slack $endpoint min] >= $hold_margin && [design_kept $floors]} {
                        set best $twin
                        set best_slack $now
                    }
                }
                vt_swap $inst $best
                if {$best ne $before} {
                    puts [format "eco swap: setup %s %s -> %s (%s %.1f -> %.1f ps)" [$inst getName] \
                        [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack]
                    set slack $best_slack
                    incr kept
                    set progress 1
                }
            }
            if {$slack < $margin} {
                lassign [swap_registers_for_setup $endpoint $margin $hold_margin] slack registers
                if {$registers} {
                    incr kept $registers
                    set progress 1
                }
            }
        }
        if {!$progress} break
    }
    return $kept
}

# Repair hold by swapping cells of each failing path to slower twins
# A swap stays if it raises the endpoint's hold slack and leaves every path through the cell at
# least the setup margin (the worst setup slack at its output pin). Returns the number of swaps kept.
proc swap_for_hold {margin setup_margin} {
    set kept 0
    for {set round 0} {$round < 4} {incr round} {
        set endpoints [failing_endpoints min $margin]
        if {![llength $endpoints]} break
        set progress 0
        foreach endpoint $endpoints {
            set path_end [endpoint_path $endpoint min]
            set slack [get_property $path_end slack]
            if {$slack >= $margin} continue
            foreach cell [path_instances $path_end] {
                lassign $cell inst output
                if {$slack >= $margin} break
                set before [$inst getMaster]
                set best $before
                set best_slack $slack
                set floors [design_floors $setup_margin -1e9]
                foreach twin [vt_twins $inst slower] {
                    vt_swap $inst $twin
                    set now [endpoint_slack $endpoint min]
                    if {$now > $best_slack + 0.05 && [pin_slack $output max] >= $setup_margin && [design_kept $floors]} {
                        set best $twin
                        set best_slack $now
                    }
                }
                vt_swap $inst $best
                if {$best ne $before} {
                    puts [format "eco swap: hold %s %s -> %s (%s %.1f -> %.1f ps)" [$inst getName] \
                        [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack]
                    set slack $best_slack
                    incr kept
                    set progress 1
                }
            }
            if {$slack < $margin && ![get_property $endpoint is_port]} {
                if {[swap_capture_for_hold $endpoint $slack $margin $setup_margin]} {
                    incr kept
                    set progress 1
                }
            }
        }
        if {!$progress} break
    }
    return $kept
}

# Repair hold at a register by swapping the register itself, either way
# The register's hold time and clock-to-output change with its threshold voltage. A twin stays
# if it raises the endpoint's hold slack, keeps the setup margin at the endpoint and through its
# output, and keeps the hold slack through its output at the margin or where it was.
proc swap_capture_for_hold {endpoint slack margin setup_margin} {
    set inst [pin_instance $endpoint]
    if {[vt_fixed $inst 1]} { return 0 }
    set outputs [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "direction == output"]
    set hold_floor $margin
    foreach output $outputs {
        set hold_floor [expr {min($hold_floor, [pin_slack $output min])}]
    }
    set before [$inst getMaster]
    set best $before
    set best_slack $slack
    set floors [design_floors $setup_margin -1e9]
    foreach twin [concat [vt_twins $inst slower] [vt_twins $inst faster]] {
        vt_swap $inst $twin
        set now [endpoint_slack $endpoint min]
        set good [expr {$now > $best_slack + 0.05 && [endpoint_slack $endpoint max] >= $setup_margin && [design_kept $floors]}]
        foreach output $outputs {
            if {[pin_slack $output max] < $setup_margin || [pin_slack $output min] < $hold_floor} { set good 0 }
        }
        if {$good} {
            set best $twin
            set best_slack $now
        }
    }
    vt_swap $inst $best
    if {$best eq $before} { return 0 }
    puts [format "eco swap: hold %s %s -> %s (%s %.1f -> %.1f ps, the capturing register)" [$inst getName] \
        [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack]
    return 1
}

# Return the worst slack through an output pin in ps, setup (max) or hold (min)
proc pin_slack {pin min_max} {
    set slack [get_property $pin slack_$min_max]
    if {![string is double -strict $slack]} { return 1e9 }
    return $slack
}

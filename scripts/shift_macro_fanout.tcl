# Shift-mode reach of the macros' outputs
# The scan_shift constraints leave hold at the macros' write data untimed, on the ground that
# what a macro captures reaches no chain while shifting. This check proves that on the netlist:
# the combinational fanout of every macro output ends only at D inputs of scan flops whose scan
# enable comes from the scan_en port (deselected while shifting), at clock gate enables (forced
# open by scan_mode), or at macro inputs. Any other end, a scan input, a scan enable, a clock
# pin, a flop without a scan mux, or a port, fails the check.
#
# Run as: DATABASE=build/amrum_spf/final.odb openroad -no_init -exit scripts/shift_macro_fanout.tcl
# FANOUT_FROM names other start instances (a glob), to see the check fail on a bad input.

set database $::env(DATABASE)
if {![file exists $database]} {
    puts "shift_macro_fanout: FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set from [expr {[info exists ::env(FANOUT_FROM)] ? $::env(FANOUT_FROM) : ""}]

# Return the kind of a master: macro, scan_flop, flop, gate (clock gate) or logic
proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match SDF* $name]} { return scan_flop }
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} { return flop }
    if {[string match ICG* $name]} { return gate }
    return logic
}

# Return 1 if a net is driven from the scan_en port through buffers only
proc from_scan_en {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Collect the start nets
set queue {}
set starts 0
foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    if {$from eq "" ? $kind ne "macro" : ![string match $from [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend queue [$iterm getNet]
        incr starts
    }
}
if {!$starts} {
    puts "shift_macro_fanout: FAIL no start pins found"
    exit 1
}

# Walk the combinational fanout
set seen [dict create]
set ends [dict create]
set faults {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
        lappend faults "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [master_kind [$inst getMaster]]
        switch $kind {
            macro { dict incr ends "macro input" }
            gate {
                if {$pin eq "ENA"} { dict incr ends "clock gate enable" } else { lappend faults "[$iterm getName] (clock gate $pin)" }
            }
            scan_flop {
                set enable [[$inst findITerm SE] getNet]
                if {$pin eq "D" && $enable ne "NULL" && [from_scan_en $enable]} {
                    dict incr ends "scan flop D"
                } else {
                    lappend faults "[$iterm getName] (scan flop $pin)"
                }
            }
            flop { lappend faults "[$iterm getName] (flop without scan mux)" }
            logic {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
}

# Report
puts "shift_macro_fanout: $database, $starts start pins, [dict size $seen] nets in their fanout"
dict for {kind count} $ends {
    puts [format "shift_macro_fanout:   %-18s %6d" $kind $count]
}
if {[llength $faults]} {
    puts "shift_macro_fanout: FAIL [llength $faults] ends that shifting does not deselect, first [lrange $faults 0 4]"
    exit 1
}
if {![dict exists $ends "scan flop D"]} {
    puts "shift_macro_fanout: FAIL the fanout reaches no scan flop, so nothing was proved"
    exit 1
}
puts "shift_macro_fanout: PASS every end is deselected while shifting"

# Early static IR drop

source flow/amrum_spf/setup.tcl
source flow/lib/bumps.tcl
set database [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$build_dir/3_pdn.odb"}]
set sdc_files [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : $sdc_func}]
file mkdir $report_dir
set_thread_count $thread_count

# Load the floorplan at the slow corner
# The slow corner is analysed because its 0.63 V supply draws the most current for a given power
# and gives the smallest limit (2% is 12.6 mV).
set corner SS
set supply_volts 0.63
foreach lib [concat $cell_libs($corner) $macro_libs] { read_liberty $lib }
read_db $database
foreach sdc $sdc_files { read_sdc $sdc }
if {[llength [[[ord::get_db_block] findNet VDD] getSWires]] == 0} {
    error "$database has no power grid"
}

# Set layer resistance
# M8 and M9 have none in the platform, so they take 0.01 kohm/um at minimum width (0.4 ohm a square).
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Estimate standard cell power
# Vectorless at 20% toggle rate a cycle on every net, with the clocks at full rate.
set_power_activity -global -activity 0.2 -duty 0.5
set power [sta::design_power [sta::cmd_scene]]
set cell_mw [expr {([lindex $power 3] - [lindex $power 19] - [lindex $power 23]) * 1e3}]
if {[info exists ::env(IR_CELL_MW)]} { set cell_mw $::env(IR_CELL_MW) }

# Assign power to instances
# Macros draw the specification's figures. Until cells are placed, their estimate is spread
# evenly over the rows: each row's share goes to its tap and end cells.
set macro_mw {fakeram7_256x256 9.0 fakeram_256x128 5.0}
set block [ord::get_db_block]
set total_macro_mw 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        set total_macro_mw [expr {$total_macro_mw + [dict get $macro_mw [$master getName]]}]
    } elseif {[$inst isPlaced] && [$master getType] eq "CORE"} {
        incr placed_cells
    }
}
set use_rows [expr {$placed_cells == 0}]

# Find the row of each tap and end cell
set rows_at {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set shares {}
set sinks {}
set sink_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} { continue }
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    if {$use_rows && [$master getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        foreach entry [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
            lassign $entry x0 x1 row_name
            if {$x >= $x0 && $x < $x1} { dict lappend shares $row_name $inst }
        }
    } elseif {!$use_rows && [$inst isPlaced] && [$master getType] eq "CORE"} {
        lappend sinks $inst
        set sink_area [expr {$sink_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$use_rows} {
    foreach row [$block getRows] {
        if {![dict exists $shares [$row getName]]} { continue }
        set box [$row getBBox]
        set row_mw [expr {$cell_mw * double([$box dx]) * [$box dy] / $row_area}]
        set members [dict get $shares [$row getName]]
        foreach inst $members {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$row_mw * 1e-3 / [llength $members]}]
        }
        lappend sinks {*}$members
    }
} else {
    foreach inst $sinks {
        set master [$inst getMaster]
        set share [expr {$cell_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $sink_area}]
        set_pdnsim_inst_power -inst [$inst getName] -power $share
    }
}
puts "ir_early: macros $total_macro_mw mW, standard cells [format %.1f $cell_mw] mW over [llength $sinks] [expr {$use_rows ? "tap and end cells, by row area" : "placed cells, by area"}]"

# Analyse each rail from the bump points
set report [open $report_dir/ir_early.rpt w]
puts $report "corner $corner, supply $supply_volts V, macros $total_macro_mw mW, standard cells [format %.1f $cell_mw] mW"
set failed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set points [bump_points $net_name]

    # Replace the block pins by the bump points
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} { set port [odb::dbBTerm_create $net ${net_name}_bump] }
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.8 * [$block getDbUnitsPerMicron])}]
    set layer [[ord::get_db_tech] findLayer M9]
    foreach point $points {
        set x [expr {round([lindex $point 0] * [$block getDbUnitsPerMicron])}]
        set y [expr {round([lindex $point 1] * [$block getDbUnitsPerMicron])}]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM

    # Solve and report the worst drop
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net_name -voltage_file $report_dir/ir_early.$net_name.csv
    set worst 0.0
    set where ""
    set handle [open $report_dir/ir_early.$net_name.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where [join [lrange [split $line ,] end-2 end-1] ", "]
        }
    }
    close $handle
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$percent <= 2.0 ? "pass" : "FAIL"}]
    if {$percent > 2.0} { set failed 1 }
    set line [format "%s: %d feed points, worst drop %.2f mV at (%s), %.2f%% of %.2f V (limit 2%%) %s" \
        $net_name [llength $points] [expr {$worst * 1e3}] $where $percent $supply_volts $verdict]
    puts "ir_early: $line"
    puts $report $line
}
close $report
if {$failed} { error "static IR drop over 2% of the supply" }

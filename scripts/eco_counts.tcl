# ECO change and ban counts

# Run as: FROZEN_DATABASE=... ECO_DATABASE=... BANNED_CELLS=.../banned_cells.txt openroad -no_init -exit scripts/eco_counts.tcl
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set frozen_path [setting FROZEN_DATABASE build/amrum_spf/final.odb]
set eco_path [setting ECO_DATABASE build/amrum_spf_eco/final.odb]
set banned_path [setting BANNED_CELLS build/amrum_spf_eco/kit_update/banned_cells.txt]
set limit_pct [setting ECO_CHANGE_LIMIT_PCT 15.0]
foreach path [list $frozen_path $eco_path $banned_path] {
    if {![file exists $path]} {
        puts "eco_counts: FAIL no file $path"
        exit 1
    }
}

# Read the banned cells that the kit update listed
set handle [open $banned_path]
set banned_cells [split [string trim [read $handle]]]
close $handle
if {![llength $banned_cells]} {
    puts "eco_counts: FAIL $banned_path lists no cell"
    exit 1
}
puts "eco_counts: [llength $banned_cells] cells banned by the kit update, from $banned_path"

# Return each instance of a database with its master
# Taps, fill and decap are physical only and are left out, because the ECO may fill the rows again.
proc read_instances {path} {
    puts "eco_counts: reading $path"
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set instances [dict create]
    foreach inst [[[$database getChip] getBlock] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        dict set instances [$inst getName] $master
    }
    odb::dbDatabase_destroy $database
    return $instances
}
set frozen [read_instances $frozen_path]
set eco [read_instances $eco_path]
set total [dict size $frozen]
puts "eco_counts: $total instances in the frozen database, [dict size $eco] in the ECO database"

# Compare the ECO database with the frozen one
set added 0
set resized 0
set banned 0
set changes [dict create]
set banned_masters [dict create]
dict for {name master} $eco {
    if {$master in $banned_cells} {
        incr banned
        dict incr banned_masters $master
    }
    if {![dict exists $frozen $name]} {
        incr added
    } elseif {[dict get $frozen $name] ne $master} {
        incr resized
        dict incr changes "[dict get $frozen $name] -> $master"
    }
}
set removed 0
dict for {name master} $frozen {
    if {![dict exists $eco $name]} { incr removed }
}

# Report
set changed [expr {$added + $removed + $resized}]
set changed_pct [expr {100.0 * $changed / $total}]
puts "eco_counts: $added added, $removed removed, $resized resized (master changed)"
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $changes] {
    puts [format "eco_counts:    %-50s %6d" $change $count]
}
puts [format "eco_counts: %d banned instances in the ECO database" $banned]
dict for {master count} $banned_masters {
    puts [format "eco_counts:    %-24s %6d" $master $count]
}

# Hold the changes under the limit and the banned instances to none
set status 0
if {$changed_pct >= $limit_pct} {
    puts [format "eco_counts: FAIL %d changed instances, %.2f%% of %d, reach the %g%% limit" $changed $changed_pct $total $limit_pct]
    set status 1
} else {
    puts [format "eco_counts: PASS %d changed instances, %.2f%% of %d, under the %g%% limit" $changed $changed_pct $total $limit_pct]
}
if {$banned} {
    puts "eco_counts: FAIL $banned instances of cells that the kit update bans"
    set status 1
} else {
    puts "eco_counts: PASS no instance of a cell that the kit update bans"
}
exit $status

# Cell counts, threshold voltage share and kit-update bans

# Run as: CELL_DATABASE=build/amrum_spf/final.odb openroad -no_init -exit scripts/cell_report.tcl
set database $::env(CELL_DATABASE)
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
if {![file exists $database]} {
    puts "cell_report: FAIL no database $database"
    exit 1
}
read_db $database

# Take the kit update's banned cells from the flow's settings
source flow/amrum_spf/setup.tcl
set banned_names [dict create]
foreach name $banned_cells { dict set banned_names $name 1 }
puts "cell_report: [llength $banned_cells] cells banned by the kit update: [join $banned_cells {, }]"

# Count standard cells by threshold voltage
# Taps, fill and decap are physical only and are left out of every count.
set counts [dict create L 0 R 0 SL 0]
set total 0
set banned 0
set banned_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
        puts "cell_report: FAIL cell $name has no threshold voltage suffix"
        exit 1
    }
    dict incr counts $tag
    incr total

    # Count what the kit update bans
    if {[dict exists $banned_names $name]} {
        incr banned
        dict incr banned_masters $name
    }
}

# Report
puts [format "cell_report: %d standard cells in %s" $total $database]
dict for {tag count} $counts {
    puts [format "cell_report: %-2s %7d cells %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
puts [format "cell_report: %d instances banned by the kit update (%.2f%%)" $banned [expr {100.0 * $banned / $total}]]
dict for {name count} $banned_masters {
    puts [format "cell_report:    %-24s %6d" $name $count]
}

# Hold the SLVT share to its limit and the banned cells to none
set status 0
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $slvt_limit_pct} {
    puts [format "cell_report: FAIL SLVT share %.1f%% exceeds %.1f%%" $slvt_pct $slvt_limit_pct]
    set status 1
} else {
    puts [format "cell_report: PASS SLVT share %.1f%% within %.1f%%" $slvt_pct $slvt_limit_pct]
}
if {![llength $banned_cells]} {
    puts "cell_report: FAIL no banned cells found in the Liberty files"
    set status 1
} elseif {$banned} {
    puts "cell_report: FAIL $banned instances of cells that the kit update bans"
    set status 1
} else {
    puts "cell_report: PASS no instance of a cell that the kit update bans"
}
exit $status

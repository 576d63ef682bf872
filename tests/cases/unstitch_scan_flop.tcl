# Bad input for the version-2 scan check: a new flop taken off its chain and out of the listing

# Run as: UNSTITCH_DATABASE=DIR/final.odb UNSTITCH_CHAINS=DIR/reports/scan_chains.txt UNSTITCH_OUTPUT=out.odb \
#   UNSTITCH_OUTPUT_CHAINS=out.txt openroad -no_init -exit tests/cases/unstitch_scan_flop.tcl
# The chain then shifts as listed, so the shift passes, and the target must fail on the scan flop
# that no line lists.
set start_chains [expr {[info exists ::env(UNSTITCH_START_CHAINS)] ? $::env(UNSTITCH_START_CHAINS) : "build/amrum_spf/reports/scan_chains.txt"}]

# Read a listing as lines of chain and name
# Names keep their backslashes, as the database does.
proc read_listing {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [string trim [read $handle]] \n] {
        lassign [regexp -inline {^(\S+)\s+(\S+)$} $line] whole chain name
        if {$whole ne ""} { lappend lines [list $chain $name] }
    }
    close $handle
    return $lines
}
set known [dict create]
foreach line [read_listing $start_chains] {
    dict set known [lindex $line 1] 1
}
set lines [read_listing $::env(UNSTITCH_CHAINS)]

# Take the first new flop that a listed flop follows
set index -1
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    lassign [lindex $lines $i] chain name
    if {![dict exists $known $name] && [lindex $lines $i+1 0] eq $chain} {
        set index $i
        break
    }
}
if {$index < 0} {
    error "unstitch_scan_flop: no new flop with a successor in $::env(UNSTITCH_CHAINS)"
}
lassign [lindex $lines $index] chain name
set successor_name [lindex $lines $index+1 1]

# Join the successor's scan input to the flop's own, which leaves the flop off the chain
read_db $::env(UNSTITCH_DATABASE)
set block [ord::get_db_block]
set flop [$block findInst $name]
set successor [$block findInst $successor_name]
if {$flop eq "NULL" || $successor eq "NULL"} {
    error "unstitch_scan_flop: $name or $successor_name is not in the database"
}
set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm SI] getNet]
puts "unstitch_scan_flop: chain $chain, $name taken off the chain, $successor_name now follows its predecessor"
write_db $::env(UNSTITCH_OUTPUT)

set handle [open $::env(UNSTITCH_OUTPUT_CHAINS) w]
foreach line [lreplace $lines $index $index] {
    puts $handle [join $line " "]
}
close $handle
puts "unstitch_scan_flop: wrote $::env(UNSTITCH_OUTPUT) and $::env(UNSTITCH_OUTPUT_CHAINS)"

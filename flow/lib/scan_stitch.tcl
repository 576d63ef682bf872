# Scan chain stitching

# Chains 0 to 6 take the clk_core flops, cut into seven slices of equal count from west to
# east, and chain 7 takes the clk_reg flops. Each chain runs north through the west half of
# its slice and back south through the east half, since both scan ports are on the south edge.
# SDFH has only QN, so every chain inverts between neighbours.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_chains 7
set strip_height 5.4

source flow/lib/scan_procs.tcl

# Order flops north along the west half and south along the east half, serpentine in strips
proc route_order {flops} {
    set xs [lsort -real [lmap entry $flops { lindex $entry 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set strip [expr {int($y / $::strip_height)}]
        if {$x < $middle} {
            set along [expr {$strip % 2 == 0 ? $x : -$x}]
            lappend keyed [list $inst 0 $strip $along]
        } else {
            set along [expr {$strip % 2 == 0 ? -$x : $x}]
            lappend keyed [list $inst 1 [expr {-$strip}] $along]
        }
    }
    set keyed [lsort -real -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry $keyed { lindex $entry 0 }]
}

# Return the net of a port, creating it where the port drives nothing yet
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# Collect scan flops by root clock
set flops(clk_core) {}
set flops(clk_reg) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    set clock [root_clock [$inst findITerm CLK]]
    if {![info exists flops($clock)]} { error "[$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Cut the clk_core flops into slices
set sorted [lsort -real -index 1 $flops(clk_core)]
set count [llength $sorted]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $count / $core_chains}]
    set last [expr {($i + 1) * $count / $core_chains - 1}]
    lappend chains [list clk_core [route_order [lrange $sorted $first $last]]]
}
lappend chains [list clk_reg [route_order $flops(clk_reg)]]

# Stitch each chain
file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    if {$order eq {}} { error "chain $index has no flops" }

    # Keep a flop that captures from the other clock off the chain's end
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k >= 0 && [crosses_domain [lindex $order $k] $clock]} {incr k -1} {}
    if {$k < 0} { error "chain $index has only crossing flops" }
    if {$k != $end} {
        set last [lindex $order $k]
        set order [lreplace $order $k $k]
        lappend order $last
    }

    # Connect scan_in, the flops, and scan_out
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$index\]" }
    set old [$port getNet]
    $port disconnect
    $port connect $previous

    # Remove a tie cell left driving nothing
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }

    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    foreach inst $order { puts $listing "$index [$inst getName]" }
    incr index
}
close $listing

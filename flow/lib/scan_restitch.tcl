# Scan chains by clock leaf

# The chains of placement run by location, so neighbours often hang on different gated branches
# and need hold buffers between them. Here the same chains are stitched again after the tree, leaf
# by leaf and by location within a leaf, so that neighbours share a clock net wherever they can.
# Leaves are dealt to chains 0 to 6 from west to east and run north through the west half of a
# chain's slice and back south through the east half. The port buffers of placement stay in place.
set block [ord::get_db_block]
set core_chains 7
set strip_height 5.4

source flow/lib/scan_procs.tcl

# Return the first scan input reached from a net, through buffers
proc scan_input_below {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set found [scan_input_below [[[$iterm getInst] findITerm Y] getNet]]
        if {$found ne ""} { return $found }
    }
    return ""
}

# Order flops of one leaf in strips, west to east and back
proc leaf_order {flops north} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set strip [expr {int($y / $::strip_height)}]
        if {!$north} { set strip [expr {-$strip}] }
        lappend keyed [list $inst $strip [expr {$strip % 2 == 0 ? $x : -$x}]]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap entry $keyed { lindex $entry 0 }]
}

# Find where each chain starts and ends
# A chain starts on the net at its first scan input and ends on the input of the first buffer
# towards scan_out that drives nothing else, or on the port itself.
for {set index 0} {$index <= $core_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set first [scan_input_below [$port getNet]]
    if {$first eq ""} { error "scan_in\[$index\] reaches no scan input" }
    set head($index) [$first getNet]

    set port [$block findBTerm "scan_out\[$index\]"]
    set tail($index) $port
    set net [$port getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads != 1} break
        set tail($index) [[$driver getInst] findITerm A]
        set net [$tail($index) getNet]
    }
}

# Collect scan flops by root clock and leaf net
set units [$block getDbUnitsPerMicron]
set leaf_flops(clk_core) {}
set leaf_flops(clk_reg) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [root_clock [$inst findITerm CLK]]
    if {![info exists leaf_flops($clock)]} { error "[$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend leaf_flops($clock) [[$inst findITerm CLK] getNet] [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Find the centre of each leaf
proc leaf_centres {leaves} {
    set centres {}
    dict for {net flops} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $flops {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        lappend centres [list $net [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    return $centres
}

# Order the leaves of a slice north along its west half and south along its east half
proc slice_order {leaves centres} {
    set xs [lsort -real [lmap entry $centres { lindex $entry 1 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach entry $centres {
        if {[lindex $entry 1] < $middle} { lappend west $entry } else { lappend east $entry }
    }
    set order {}
    foreach entry [lsort -real -index 2 $west] {
        lappend order {*}[leaf_order [dict get $leaves [lindex $entry 0]] 1]
    }
    foreach entry [lsort -real -decreasing -index 2 $east] {
        lappend order {*}[leaf_order [dict get $leaves [lindex $entry 0]] 0]
    }
    return $order
}

# Deal the clk_core leaves to chains from west to east
# A chain takes whole leaves until it is full, and the leaf at the cut is shared by two chains.
set centres [lsort -real -index 1 [leaf_centres $leaf_flops(clk_core)]]
set count 0
dict for {net flops} $leaf_flops(clk_core) { incr count [llength $flops] }
set chains {}
set slice {}
set taken 0
set index 0
foreach centre $centres {
    lappend slice $centre
    incr taken [llength [dict get $leaf_flops(clk_core) [lindex $centre 0]]]
    if {$taken >= ($index + 1) * $count / $core_chains || $centre eq [lindex $centres end]} {
        lappend chains [slice_order $leaf_flops(clk_core) $slice]
        set slice {}
        incr index
    }
}

# Even out the chain lengths at the cuts
set flat [concat {*}$chains]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
    lappend chains [lrange $flat [expr {$i * $count / $core_chains}] [expr {($i + 1) * $count / $core_chains - 1}]]
}
lappend chains [slice_order $leaf_flops(clk_reg) [leaf_centres $leaf_flops(clk_reg)]]

# Disconnect every scan input
foreach order $chains {
    foreach inst $order { [$inst findITerm SI] disconnect }
}

# Stitch each chain
file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
set changes 0
set index 0
foreach order $chains {
    set clock [expr {$index < $core_chains ? "clk_core" : "clk_reg"}]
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

    # Connect the head, the flops and the tail
    set previous $head($index)
    set leaf ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set next_leaf [[$inst findITerm CLK] getNet]
        if {$next_leaf ne $leaf} { incr changes }
        set leaf $next_leaf
    }
    $tail($index) disconnect
    $tail($index) connect $previous

    puts "scan_restitch: chain $index on $clock, [llength $order] flops"
    foreach inst $order { puts $listing "$index [$inst getName]" }
    incr index
}
close $listing
puts "scan_restitch: $changes changes of clock leaf along the chains"

# Remove buffers left driving nothing
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
    }
}

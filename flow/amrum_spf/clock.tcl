# Amrum-SPF clock tree

set block [ord::get_db_block]

# Use SLVT clock buffers
# A gated register sits nine to eleven cells below the clock pin, and LVT buffers put the gated
# registers near 480 ps at SS. The tree is 3% of the cells, so the SLVT share stays small.
set clock_buffer BUFx12f_ASAP7_75t_SL

# Return the location of an instance pin in um
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Record the macros' clock pins
# The macros would otherwise get a tree of their own that runs early against the flops, so
# their clock pins leave the net now and return to leaf nets of the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set port [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {![get_property $port is_clock]} continue
        lappend macro_clocks [list $iterm [$net getName]]
    }
}
if {[llength $macro_clocks] != 10} {
    error "expected 10 macro clock pins, found [llength $macro_clocks]"
}

# Disconnect the macros' clock pins
foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
}

# Record every register clock pin
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1
}

# Build both trees
# Leaves gather up to 20 sinks within 30 um, so that a BUFx12f leaf keeps its slew on M5.
# The non-default rule is assigned after timing repair, which stops on rules set by the tree.
# The tree builder's delay buffers, which balance free branches against gated ones, overshot
# by 100 to 150 ps on this design (640 ps insertion at SS), so they are left out.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -no_insertion_delay -apply_ndr none

# Buffer the trunk at the core clock pin
# The tree's root buffer sits at the centre of its registers. A buffer at the south pin drives
# the trunk from there, on the clock rule, so that the root sees a sharp edge.
set port_net [[$block findBTerm clk_core] getNet]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set trunk_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.0}]
insert_buffer -buffer_cell $clock_buffer -net [$port_net getName] \
    -location [list [ord::dbu_to_microns $port_x] $trunk_y] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk
set trunk_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_location $iterm] root_x root_y
    puts [format "clk_core trunk: %s to %s at (%.1f, %.1f) um" [$trunk_net getName] [[$iterm getInst] getName] $root_x $root_y]
}

# Return the port at the root of a clock net if only buffers lie between them, else an empty string
proc buffered_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set ports [$net getBTerms]
    return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
}

# Collect the leaf nets of each clock
# A leaf net is driven by a tree buffer and reaches register clock pins. Nets behind a clock
# gate are left out, so that no macro is ever gated with the registers beside it.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_buffer} continue

    # Skip the tree's dummy loads, whose outputs drive nothing
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set locations {}
    foreach load [$net getITerms] {
        if {[dict exists $register_pins [$load getName]]} {
            lappend locations [pin_location $load]
        }
    }
    if {![llength $locations]} continue
    set root [buffered_root $net]
    if {$root eq ""} continue
    dict lappend leaves $root [list $net $locations]
}

# Hang each macro clock pin on its own leaf buffer
# The new buffer is a sibling of the leaf buffer whose registers lie nearest the macro's clock
# pin, so the macro gets the same depth as those registers and its 25 fF load stays off their net.
set master [[ord::get_db] findMaster $clock_buffer]
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set root [buffered_root [$block findNet $net_name]]
    if {![dict exists $leaves $root]} {
        error "no leaf net of $root for [[$iterm getInst] getName]"
    }
    lassign [pin_location $iterm] x y
    set best ""
    set best_distance 1e9
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net locations
        foreach location $locations {
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_location $location
            }
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set macro_name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_name]
    set leaf [odb::dbNet_create $block clknet_macro_$macro_name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    $buffer setLocation {*}[lmap value $best_location { ord::microns_to_dbu $value }]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from %s beside %s, %.1f um from its nearest register" \
        [[$iterm getInst] getName] [$parent getName] [$best getName] $best_distance]
}

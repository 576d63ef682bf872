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

# Use SLVT clock gates
# The RTL's RVT ICGx1 took 46 ps at SS into its tree's root buffer, a third of a gated branch's
# lead over the free registers. The SLVT ICGx2 has the same function and pins.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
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
# Leaves gather up to 20 sinks within 24 um, so that a BUFx12f leaf keeps its clock-pin slew
# under 54 ps at TT. At 30 um, r15 had one pin at 61.3 ps.
# The non-default rule is assigned after timing repair, which stops on rules set by the tree.
# The tree builder's delay buffers, which balance free branches against gated ones, overshot
# by 100 to 150 ps on this design (640 ps insertion at SS), so they are left out, and the
# branches are balanced below.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 24 \
    -no_insertion_delay -apply_ndr none

# Move each leaf buffer to the centre of its registers
# The tree builder leaves a leaf buffer where its topology put the branch, not at its sinks: in
# r19 the leaf buffers of the verify engines' gated trees stood up to 80 um from their 9 to 14
# registers (clkbuf_4_7_0 of u_verify[0]'s compare clock at (271.2, 88.3) um, its registers at
# x 237 to 244, y 35 to 40), and those pins reached 71.5 ps of clock slew at TT. A buffer that
# drives register clock pins only, apart from the tree's dummy loads, now stands at their
# centroid, so that its wire runs from the parent instead, and the tree's dummy loads on its net
# (clkload*, whose outputs drive nothing, such as the INVx6 that r19's leaf above had 30 um
# away) stand beside it, so that they keep their capacitance without a wire of their own.
# Legalization follows when the tree is timed below.
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set leaf_moves 0
set leaf_farthest 0.0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $leaf_master} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    set dummies {}
    set only_registers 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_master [[$load getInst] getMaster]
        set driving 0
        foreach other [[$load getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set driving 1 }
        }
        if {!$driving} {
            lappend dummies [$load getInst]
            continue
        }
        if {![dict exists $register_pins [$load getName]] || [$load_master isBlock] || [string match ICG* [$load_master getName]]} {
            set only_registers 0
            break
        }
        lappend sinks [pin_location $load]
    }
    if {!$only_registers || ![llength $sinks]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [pin_location [$inst findITerm Y]] out_x out_y
    set distance [expr {abs($out_x - $centre_x) + abs($out_y - $centre_y)}]
    if {$distance < 5.0} continue
    set half_width [expr {[$leaf_master getWidth] / 2}]
    set half_height [expr {[$leaf_master getHeight] / 2}]
    $inst setLocation [expr {[ord::microns_to_dbu $centre_x] - $half_width}] \
        [expr {[ord::microns_to_dbu $centre_y] - $half_height}]
    $inst setPlacementStatus PLACED
    foreach dummy $dummies {
        $dummy setLocation {*}[$inst getLocation]
        $dummy setPlacementStatus PLACED
    }
    incr leaf_moves
    set leaf_farthest [expr {max($leaf_farthest, $distance)}]
}
puts [format "clk_core: %d leaf buffers moved to their registers' centre, the farthest by %.1f um" \
    $leaf_moves $leaf_farthest]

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
# The buffer stands at the macro's clock pin, not at that register: in r15 lanes 0 and 1 had
# their nearest register 45 um from the pin, and the 25 fF at the end of that wire made their
# macros the latest sinks (355 ps at SS, against a 309 ps mean).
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
    $buffer setLocation {*}[lmap value [pin_location $iterm] { ord::microns_to_dbu $value }]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from %s beside %s, %.1f um from its nearest register" \
        [[$iterm getInst] getName] [$parent getName] [$best getName] $best_distance]
}

# Balance the gated branches against the free ones
# The target is the mean latency at SS of the groups that cannot be made earlier: the deepest
# gated trees and the macros of the north row, which on r15's placement reach 340 to 346 ps.
# Every gate, register leaf and macro that comes earlier gets delay cells, HB cells of the
# tree's own threshold voltage. At 300 ps the padded groups stood 40 ps below those at SS and
# 50 ps at FF, where the long macro wires shrink less than the cells (skew 71.1 ps at SS,
# 87.5 ps at FF on r15's placement).
set clock_target 320
set clock_tolerance 10
set delay_cells {HB4xp67_ASAP7_75t_SL 48 HB2xp67_ASAP7_75t_SL 30 HB1xp67_ASAP7_75t_SL 19}

# Return the late arrival of the rising clock edge at an instance pin, in ps
proc clock_arrival {iterm} {
    set vertex [lindex [[get_pins [$iterm getName]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} { error "no clock arrival at [$iterm getName]" }
    return [sta::time_sta_ui [$path arrival]]
}

# Return the mean clock arrival over a list of pins
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [clock_arrival $iterm]}] }
    return [expr {$sum / [llength $iterms]}]
}

# Return the register clock pins below a net, through buffers
proc register_pins_below {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[register_pins_below [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Return 1 for the tree's dummy loads, whose outputs drive nothing
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# Time the tree as built
# The new buffers and delay cells are legalized first. Placed on top of their loads, a delay cell
# in a full region lands up to 40 um away after legalization, and its gate then runs 60 to 90 ps
# later than it was measured.
proc time_clock_tree {} {
    detailed_placement
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
}
time_clock_tree

# Return the latest clock arrival over a list of pins
proc latest_arrival {iterms} {
    return [tcl::mathfunc::max {*}[lmap iterm $iterms { clock_arrival $iterm }]]
}

# Find the latency of each gate of the core clock, from its clock pin to its latest register
# The latest register, not the mean, decides how high the gate hangs: a gate's own tree is not
# balanced, and in r15 u_verify[1]'s compare gate spread from 340 to 369 ps over its leaves.
# Its early leaves are padded below like any other group.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[buffered_root [$clock_pin getNet]] ne "clk_core"} continue
    set registers [register_pins_below [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst [expr {[latest_arrival $registers] - [clock_arrival $clock_pin]}]]
}

# Give the gates of each leaf a buffer of their own, high enough up the tree
# A gate and its own tree take as long as three or four tree levels, so on a leaf among 20
# registers the gated registers came 90 to 190 ps after the free ones. The new buffer drives only
# the gates, and it hangs on the lowest net above the leaf from which the gate with the deepest
# tree still meets the target. The 25 ps are the new buffer's own delay.
set gate_leaves {}
foreach entry $gates {
    lassign $entry gate latency
    dict lappend gate_leaves [[$gate findITerm CLK] getNet] $entry
}
# Return the estimated delay of a new gate buffer hung on the net of an input pin, in ps
# A BUFx12f takes 25 ps, and the wire from the net's driver to the gates about 0.6 ps/um at SS:
# on r15's placement a gate buffer 83 um from its driver took 82 ps, and a macro 158 um from its
# driver had 95 ps of wire (0.7 and 0.6 ps/um). With 25 ps alone, u_verify[1]'s compare gate
# hung too low and its latest leaf came at 371 ps.
proc gate_buffer_delay {input x y} {
    lassign [pin_location [[$input getNet] getFirstOutput]] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    return [expr {25 + 0.6 * $length}]
}
set gate_buffers {}
dict for {net members} $gate_leaves {
    set latency [tcl::mathfunc::max {*}[lmap entry $members { lindex $entry 1 }]]
    set input [[[$net getFirstOutput] getInst] findITerm A]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
        lassign [pin_location [[lindex $entry 0] findITerm CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set gates_x [expr {$sum_x / [llength $members]}]
    set gates_y [expr {$sum_y / [llength $members]}]
    while {[clock_arrival $input] + [gate_buffer_delay $input $gates_x $gates_y] + $latency > $clock_target} {
        set driver [[[$input getNet] getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ne $clock_buffer} break
        # Never hang on the root buffer's net or the trunk: long gate wires there delay every sink
        # (a trial on r15's placement that hung gates there put the whole tree 150 ps late)
        set next [[$driver findITerm A] getNet]
        if {[string match clknet_0_* [$next getName]] || [$next getName] eq [$trunk_net getName]} break
        set input [$driver findITerm A]
    }
    lappend gate_buffers [list [$input getNet] [lmap entry $members { lindex $entry 0 }]]
}
set master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach entry $gate_buffers {
    lassign $entry parent members
    set buffer [odb::dbInst_create $block $master clkbuf_gates_$index]
    set gate_net [odb::dbNet_create $block clknet_gates_$index]
    $gate_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $gate_net
    set sum_x 0
    set sum_y 0
    foreach gate $members {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $gate_net
        lassign [$gate getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    puts "clk_core: [llength $members] clock gates on [$buffer getName] from [$parent getName]"
    incr index
}

# Remove tree buffers left driving nothing
# The tree's dummy loads have no output net and stay.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_buffer} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
    }
}

# Collect the sink groups of the core clock
# A group is the registers of one net, with its delay cells in front of the pin that drives that
# net: the input of a leaf buffer, in the free tree or in a gate's own tree, or the clock pin of a
# gate that drives its registers directly. A register on a net that also drives tree buffers is a
# group of its own, with its delay cells at its clock pin (r15 had one 43 ps early on a mid-level
# net of u_window_and's tree). A macro is a group behind its own buffer. Each group's arrival is
# the mean at its registers, measured again in every round.
proc clock_groups {net pin} {
    global register_pins clock_buffer
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[dict exists $register_pins [$iterm getName]] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend registers $iterm
        } elseif {[$master getName] eq $clock_buffer && [string match clkbuf_* [$load getName]] && ![string match clkbuf_macro_* [$load getName]] && ![dummy_load $load]} {
            lappend buffers $load
        }
    }
    set groups {}
    if {[llength $registers] && ![llength $buffers]} {
        lappend groups [list $pin $registers 0.0]
    } else {
        foreach iterm $registers {
            lappend groups [list $iterm [list $iterm] 0.0]
        }
    }
    foreach buffer $buffers {
        lappend groups {*}[clock_groups [[$buffer findITerm Y] getNet] [$buffer findITerm A]]
    }
    return $groups
}
set groups {}
foreach entry $gates {
    set gate [lindex $entry 0]
    lappend groups {*}[clock_groups [[$gate findITerm GCLK] getNet] [$gate findITerm CLK]]
}
foreach iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $clock_buffer} continue
    lappend groups {*}[clock_groups [[$inst findITerm Y] getNet] $iterm]
}
puts "clk_core: [llength $groups] sink groups before the macros"
foreach entry $macro_clocks {
    set buffer [[[lindex $entry 0] getNet] getFirstOutput]
    lappend groups [list [[$buffer getInst] findITerm A] [list [lindex $entry 0]] 0.0]
}

# Pad each early group with delay cells, a few rounds, until all arrive within the tolerance
# A late group loses the last delay cell in front of it, if it has one and would not then be early.
set inserted 0
set removed_delays 0
for {set round 0} {$round < 8} {incr round} {
    time_clock_tree
    set late 0.0
    set early {}
    set overshot {}
    foreach group $groups {
        lassign $group pin registers latency
        set arrival [expr {[mean_arrival $registers] + $latency}]
        if {$arrival > $late} {
            set late $arrival
            set latest [[$pin getInst] getName]
        }
        if {$arrival < $clock_target - $clock_tolerance} {
            lappend early [list $pin [expr {$clock_target - $arrival}]]
        }
        set driver [[$pin getNet] getFirstOutput]
        if {$arrival > $clock_target + $clock_tolerance && $driver ne "NULL" && [string match clkdelay_* [[$driver getInst] getName]]} {
            # The delay cell's measured delay, not its nominal stage, so that a removal does not
            # leave the group early again (six rounds on r15's placement swung between 32 and 56
            # groups early and late with the nominal stage)
            set delay [$driver getInst]
            set stage [expr {[clock_arrival [$delay findITerm Y]] - [clock_arrival [$delay findITerm A]]}]
            if {$arrival - $stage >= $clock_target - $clock_tolerance} { lappend overshot $pin }
        }
    }
    puts [format "clk_core balance round %d: %d of %d groups early, %d late behind a delay cell, latest %s at %.1f ps" \
        $round [llength $early] [llength $groups] [llength $overshot] $latest $late]
    foreach pin $overshot {
        set delay [[[$pin getNet] getFirstOutput] getInst]
        set upstream [[$delay findITerm A] getNet]
        set net [$pin getNet]
        $pin disconnect
        $pin connect $upstream
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr removed_delays
    }
    if {![llength $early] && ![llength $overshot]} break
    foreach entry $early {
        lassign $entry pin gap
        set inst [$pin getInst]
        foreach {cell stage} $delay_cells {
            while {$gap > $stage - $clock_tolerance} {
                set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdelay_$inserted]
                set net [odb::dbNet_create $block clknet_delay_$inserted]
                $net setSigType CLOCK
                set upstream [$pin getNet]
                $pin disconnect
                [$delay findITerm A] connect $upstream
                [$delay findITerm Y] connect $net
                $pin connect $net
                $delay setLocation {*}[$inst getLocation]
                $delay setPlacementStatus PLACED
                set gap [expr {$gap - $stage}]
                incr inserted
            }
        }
    }
}
puts "clk_core: $inserted delay cells inserted, $removed_delays removed again"

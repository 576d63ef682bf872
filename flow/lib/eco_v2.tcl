# Version-2 functional ECO

set run_start [clock milliseconds]
set from_step [expr {[info exists ::env(ECO_V2_FROM_STEP)] ? $::env(ECO_V2_FROM_STEP) : 1}]
set start_database $::env(START_DATABASE)
set build_dir $::env(BUILD_DIR)
set step_databases {4 eco_1_cones 5 eco_2_scan 6 eco_3_clock 7 eco_4_place 8 eco_4_place 9 eco_5_repair}
set stage_input [expr {$from_step > 1 ? "$build_dir/[dict get $step_databases $from_step].odb" : $start_database}]

source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan_procs.tcl
source flow/lib/eco_v2_shapes.tcl
source flow/lib/eco_v2_procs.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set block [ord::get_db_block]
set db [ord::get_db]
puts "eco_v2: start database $start_database, [expr {$from_step > 1 ? "resumed at step $from_step from $stage_input, " : ""}]output in $build_dir"

# Take the kit update's RC and banned cells
set kit_update_dir $::env(KIT_UPDATE_DIR)
foreach file {setRC.tcl rcx_patterns.rules banned_cells.txt} {
    if {![file exists $kit_update_dir/$file]} {
        error "eco_v2: the kit update's $file is missing from $kit_update_dir"
    }
}
source $kit_update_dir/setRC.tcl
set handle [open $kit_update_dir/banned_cells.txt]
set banned_cells [split [string trim [read $handle]]]
close $handle
set dont_use_cells [lsort -unique [concat $dont_use_cells $banned_cells]]
set_dont_use $dont_use_cells

# Record the start database
# A resumed run reads it beside the working database, since the counts and the routed nets are
# judged against the start.
set step_start [clock milliseconds]
if {$from_step > 1} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $start_database
    set start_block [[$start_db getChip] getBlock]
} else {
    set start_block $block
}
lassign [snapshot_block $start_block] start_masters start_locations start_net_pins
set start_instances [dict size $start_masters]
puts "eco_v2: start database holds $start_instances instances without taps and fill, [dict size $start_net_pins] signal nets ([elapsed $step_start])"
set step_times {}

# Step 1: read the reference netlist
set step_start [clock milliseconds]
set reference $::env(REFERENCE_NETLIST)
read_reference $reference
puts "eco_v2 step 1: [array size ref_cell] cells in the reference $reference ([elapsed $step_start])"
dict set step_times 1 [elapsed $step_start]

# Step 2: find the new and changed registers
# A new register is a flop of the reference that the start database lacks. The changed registers
# cannot be found by comparing netlists, because ABC maps unchanged modules differently in each
# synthesis run (1,748 register cones differ in structure between the release and version 2).
# They are named here: the 32 read_local bits, whose read word gains the STALL_CYCLES term, and
# of which bits 8 and 9 also hold the ID's version field, folded by synthesis into their select
# logic with no tie cell to change. The equiv and rtl checks prove every register, and so judge
# whether this list is complete.
set step_start [clock milliseconds]
set expected_new 35
set new_flops {}
foreach name [lsort [array names ref_cell]] {
    lassign $ref_cell($name) type pins
    if {![regexp {^(DFF|SDF)} $type]} continue
    if {![dict exists $start_masters [db_name $name]]} { lappend new_flops $name }
}
if {[llength $new_flops] != $expected_new} {
    error "eco_v2: [llength $new_flops] new registers in the reference, expected $expected_new: $new_flops"
}
set changed_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set name "\\u_regs.read_local\[$bit\]\$_DFF_P_"
    if {![info exists ref_cell($name)]} { error "eco_v2: the reference has no $name" }
    if {![dict exists $start_masters [db_name $name]]} { error "eco_v2: the start database has no [db_name $name]" }
    lappend changed_flops $name
}
set new_names [lmap name $new_flops { db_name $name }]
set new_name_set [dict create {*}[concat {*}[lmap name $new_names { list $name 1 }]]]
set changed_names [lmap name $changed_flops { db_name $name }]
puts "eco_v2 step 2: [llength $new_flops] new registers, [llength $changed_flops] changed ([elapsed $step_start])"
foreach name $new_names { puts "eco_v2:   new $name" }
dict set step_times 2 [elapsed $step_start]

# Collect the new cells of the working database
proc new_cells {} {
    global block new_name_set
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match eco_v2_* [$inst getName]] || [dict exists $new_name_set [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

# Step 3: copy the cones of the new and changed registers
# The tree's leaves gather at most 20 sinks within 24 um, and the new leaves keep to the same.
set leaf_most 20
set leaf_diameter 24.0
set step_start [clock milliseconds]
if {$from_step <= 3} {
    set start_loadless [loadless_gates $block]

    # Trace the cones in the reference
    # The core reset reaches the cones through the reset synchronizer's scan bypass (core_rst_n),
    # which the database already buffers across the die. It is taken from the database by name,
    # once its fan-in is shown to end on the same registers and ports in both netlists.
    set shared_nets {core_rst_n}
    foreach net $shared_nets {
        set db_net [$block findNet [db_name $net]]
        if {$db_net eq "NULL"} { error "eco_v2: shared net $net is not in the database" }
        set ref_leaves [ref_cone_leaves $net]
        set db_leaves [db_cone_leaves $db_net]
        if {$ref_leaves ne $db_leaves} {
            error "eco_v2: shared net $net differs: reference [join $ref_leaves {, }], database [join $db_leaves {, }]"
        }
        puts "eco_v2: shared net $net from [join $db_leaves {, }]"
    }
    set cone [dict create]
    set leaves [dict create]
    foreach name [concat $new_flops $changed_flops] {
        lassign $ref_cell($name) type pins
        trace_cone [dict get $pins D] cone leaves $shared_nets
    }
    set buffers 0
    foreach cell [dict keys $cone] {
        if {[string match BUF* [lindex $ref_cell($cell) 0]]} { incr buffers }
    }
    puts "eco_v2: [dict size $cone] cells in the cones, [dict size $leaves] leaves"

    # Check that every load of a new register lies in the cones
    # A load elsewhere would mean that some other register changes too.
    foreach name $new_flops {
        set qn [dict get [lindex $ref_cell($name) 1] QN]
        foreach load [expr {[info exists ref_loads($qn)] ? $ref_loads($qn) : {}}] {
            set cell [lindex $load 0]
            if {![dict exists $cone $cell] && ![string match BUF* [lindex $ref_cell($cell) 0]]} {
                error "eco_v2: $cell reads the new register $name but lies in no copied cone"
            }
        }
    }

    # Create the new registers as scan twins
    # SDFHx1 has QN alone, like the reference's DFFHQNx1. Each flop's scan input takes its own QN
    # until it joins a chain, and its clock pin stays open until it has a leaf.
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach name $new_flops {
        lassign $ref_cell($name) type pins
        if {![regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} $type -> flavour]} { error "eco_v2: $name is a $type" }
        set flop [odb::dbInst_create $block [$db findMaster SDFHx1_$flavour] [db_name $name]]
        set qn [odb::dbNet_create $block [eco_name [dict get $pins QN]]]
        [$flop findITerm QN] connect $qn
        [$flop findITerm SI] connect $qn
        [$flop findITerm SE] connect $scan_enable
    }

    # Return the database net of a reference leaf
    proc leaf_net {net} {
        global ref_cell block
        set driver [ref_net_driver $net]
        if {![llength $driver]} {
            set port [$block findBTerm [db_name $net]]
            if {$port ne "NULL"} { return [$port getNet] }
            return [$block findNet [db_name $net]]
        }
        lassign $driver cell pin
        if {![ref_boundary [lindex $ref_cell($cell) 0]]} { return [$block findNet [db_name $net]] }
        set inst [$block findInst [db_name $cell]]
        if {$inst eq "NULL"} { error "eco_v2: leaf [db_name $cell] is not in the database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_v2: leaf [db_name $cell]/$pin drives no net" }
        return [$iterm getNet]
    }

    # Return the database net for a reference net of the cones, creating it once
    # Buffers of the reference are dropped, so a buffered net maps to its source; the repair
    # buffers what needs it.
    proc cone_net {net} {
        global leaves block cone_nets
        set net [ref_unbuffered $net]
        if {[dict exists $leaves $net]} {
            set db_net [leaf_net $net]
            if {$db_net eq "NULL"} { error "eco_v2: no database net for leaf $net" }
            return $db_net
        }
        if {![dict exists $cone_nets $net]} {
            dict set cone_nets $net [odb::dbNet_create $block [eco_name $net]]
        }
        return [dict get $cone_nets $net]
    }

    # Create the gates
    set cone_nets [dict create]
    set created 0
    foreach cell [lsort [dict keys $cone]] {
        lassign $ref_cell($cell) type pins
        if {[string match BUF* $type]} continue
        set inst [odb::dbInst_create $block [$db findMaster $type] [eco_name $cell]]
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect [cone_net $net]
        }
        incr created
    }
    global_connect

    # Connect the registers' D inputs to their new cones
    foreach name [concat $new_flops $changed_flops] {
        set d [[$block findInst [db_name $name]] findITerm D]
        if {[$d getNet] ne "NULL"} { $d disconnect }
        $d connect [cone_net [dict get [lindex $ref_cell($name) 1] D]]
    }
    puts "eco_v2: $created gates created, $buffers buffers of the reference dropped, [dict size $cone_nets] nets"

    # Find each new register a home beside the registers of its own unit
    # The home is the centre of the placed registers of its own unit and the port buffers that
    # feed its cone, or of its whole unit's registers if none does. The stall flop so goes to the
    # input stage, and the counter to the register unit.
    set ungated [dict create]
    foreach name $new_names {
        set unit [lindex [split $name .] 0]
        if {![dict exists $ungated $unit]} { dict set ungated $unit [ungated_registers $block $unit] }
    }
    set homes [dict create]
    foreach name $new_flops {
        set unit [lindex [split [db_name $name] .] 0]
        set cone_of [dict create]
        set leaves_of [dict create]
        trace_cone [dict get [lindex $ref_cell($name) 1] D] cone_of leaves_of $shared_nets
        set points {}
        foreach leaf [dict keys $leaves_of] {
            set driver [ref_net_driver $leaf]
            if {![llength $driver]} {
                set port [$block findBTerm [db_name $leaf]]
                if {$port eq "NULL"} continue
                foreach iterm [[$port getNet] getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} { lappend points [pin_xy $iterm] }
                }
                continue
            }
            set inst [$block findInst [db_name [lindex $driver 0]]]
            if {$inst ne "NULL" && [$inst isPlaced] && [string match $unit.* [$inst getName]]} {
                lappend points [inst_xy $inst]
            }
        }
        if {![llength $points]} {
            foreach inst [$block getInsts] {
                if {[string match $unit.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
                    lappend points [inst_xy $inst]
                }
            }
        }
        set home [centroid $points]

        # Keep the flop beside a leaf of its unit
        # A home farther than half a leaf from every register on its unit's ungated leaves moves to
        # the nearest of them, so that the new leaf's branch wire stays short. Hung 55 um from its
        # branch, the stall flop's leaf delayed the lane macros on that branch by 12 ps.
        set nearest ""
        foreach entry [dict get $ungated $unit] {
            set gap [distance [lindex $entry 1] $home]
            if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list [lindex $entry 1] $gap] }
        }
        if {$nearest ne "" && [lindex $nearest 1] > [ord::microns_to_dbu [expr {$leaf_diameter / 2}]]} {
            set home [lindex $nearest 0]
        }
        dict set homes [db_name $name] $home
    }

    # Place the gates at the centroid of their neighbours, iterated over the cone
    set new_cells [new_cells]
    set estimate [centroid_locations $new_cells $homes]

    # Join each leaf with a buffer tree at its nearest buffer
    # A gate that reads a buffered signal takes the net of the tree nearest to it, rather than
    # loading the root across the die. Every net of a tree has the root's polarity.
    set skip [dict create]
    foreach inst $new_cells { dict set skip [$inst getName] 1 }
    set joins 0
    set trees [dict create]
    foreach inst $new_cells {
        if {![dict exists $estimate [$inst getName]]} continue
        set xy [dict get $estimate [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || ![signal_net $net] || [string match eco_v2_* [$net getName]]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            if {![dict exists $trees [$net getName]]} { dict set trees [$net getName] [buffer_tree $net] }
            set tree [dict get $trees [$net getName]]
            if {[llength $tree] < 2} continue
            set best $net
            set best_distance [net_distance $net $xy $skip]
            foreach other $tree {
                set other_distance [net_distance $other $xy $skip]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                incr joins
            }
        }
    }
    set estimate [centroid_locations $new_cells $homes]
    move_to $estimate
    puts "eco_v2: $joins leaf pins joined to the nearest net of their buffer tree"

    # Remove the gates left without a load
    set removed [sweep_loadless $block $start_loadless]
    set handle [open $report_dir/eco_v2_removed.txt w]
    foreach entry $removed { puts $handle [join $entry] }
    close $handle
    puts "eco_v2: [llength $removed] gates left without a load removed, listed in $report_dir/eco_v2_removed.txt"
    foreach entry [lrange $removed 0 9] { puts "eco_v2:   removed [join $entry]" }

    # Put each new flop on the nearest free place clear of the wires that stay
    # The scan flop's D, SE and SI pins and part of its obstruction are on M2, so a held M2 wire
    # across it is a fault that the route cannot mend. Moved clear only at the placement, one
    # wire at a time, the moved cells went up to 15.7 um from their places and two new leaves grew
    # to 28.1 and 29.5 um (run r28's first attempts), past the 24 um that the leaves keep. Here,
    # before the chains and leaves are built around them, each flop takes the nearest free site
    # that meets no wire: every wire counts as held but those of the new cells' nets.
    set touched [dict create]
    foreach inst [new_cells] {
        foreach iterm [$inst getITerms] {
            if {[signal_net [$iterm getNet]]} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
    set flop_insts [lmap name $new_names { $block findInst $name }]
    place_flops_clear $flop_insts [held_wire_nets $touched] [new_cells]

    write_db $build_dir/eco_1_cones.odb
    puts "eco_v2 step 3: [llength $new_cells] new cells ([elapsed $step_start])"
    dict set step_times 3 [elapsed $step_start]
}

set new_flop_insts [lmap name $new_names { $block findInst $name }]

# Step 4: put the new flops on the nearest core-clock chains
# Each unit's new flops go into one link of a chain, the one whose two flops lie nearest their
# centre, in nearest-neighbour order from the link's first flop.
set step_start [clock milliseconds]
if {$from_step <= 4} {
    set chains [trace_chains $block]
    set released_listing build/amrum_spf/reports/scan_chains.txt
    if {[file exists $released_listing]} {
        set same [expr {[read_chains $released_listing] eq $chains}]
        puts "eco_v2: start chains [expr {$same ? "match" : "differ from"}] $released_listing"
    }
    set core_chains {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set first [$block findInst [lindex $chains $index 0]]
        if {[root_clock [$first findITerm CLK]] eq "clk_core"} { lappend core_chains $index }
    }
    set lengths_before [lmap order $chains { llength $order }]

    set units [dict create]
    foreach inst $new_flop_insts {
        dict lappend units [lindex [split [$inst getName] .] 0] $inst
    }
    dict for {unit flops} $units {
        set centre [centroid [lmap inst $flops { inst_xy $inst }]]
        set best ""
        foreach index $core_chains {
            set order [lindex $chains $index]
            for {set k 0} {$k < [llength $order] - 1} {incr k} {
                set a [$block findInst [lindex $order $k]]
                set b [$block findInst [lindex $order [expr {$k + 1}]]]
                set cost [expr {[distance [inst_xy $a] $centre] + [distance [inst_xy $b] $centre]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $k] }
            }
        }
        lassign $best cost index k
        set order [lindex $chains $index]
        set a [$block findInst [lindex $order $k]]
        set b [$block findInst [lindex $order [expr {$k + 1}]]]

        # Order the flops from the link's first flop
        set path {}
        set here [inst_xy $a]
        set left $flops
        while {[llength $left]} {
            set nearest 0
            for {set i 1} {$i < [llength $left]} {incr i} {
                if {[distance [inst_xy [lindex $left $i]] $here] < [distance [inst_xy [lindex $left $nearest]] $here]} { set nearest $i }
            }
            set inst [lindex $left $nearest]
            lappend path $inst
            set here [inst_xy $inst]
            set left [lreplace $left $nearest $nearest]
        }

        # Break the link and insert the flops
        set enable [[$a findITerm SE] getNet]
        set si [$b findITerm SI]
        set previous [$si getNet]
        $si disconnect
        foreach inst $path {
            [$inst findITerm SI] disconnect
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] disconnect
            [$inst findITerm SE] connect $enable
            set previous [[$inst findITerm QN] getNet]
        }
        $si connect $previous
        set chains [lreplace $chains $index $index [concat [lrange $order 0 $k] [lmap inst $path { $inst getName }] [lrange $order [expr {$k + 1}] end]]]
        puts [format "eco_v2: %d flops of %s into chain %d between %s and %s, %.1f um from their centre" \
            [llength $path] $unit $index [$a getName] [$b getName] [ord::dbu_to_microns [expr {round($cost / 2)}]]]
    }

    # Check the chains and write their listing
    set traced [trace_chains $block]
    if {$traced ne $chains} { error "eco_v2: the stitched chains differ from the planned order" }
    write_chains $traced $report_dir/scan_chains.txt
    for {set index 0} {$index < [llength $traced]} {incr index} {
        puts "eco_v2: chain $index [lindex $lengths_before $index] -> [llength [lindex $traced $index]] flops"
    }
    write_db $build_dir/eco_2_scan.odb
    puts "eco_v2 step 4: listing in $report_dir/scan_chains.txt ([elapsed $step_start])"
    dict set step_times 4 [elapsed $step_start]
}

# Step 5: give the new flops clock leaves of their own
# Each unit's flops are split into groups of at most 20 within 24 um, as the tree's leaves were
# built, and each group gets a leaf buffer of the tree's leaf master at its centre. The leaf of
# the unit's released registers nearest the centre of its new flops serves as the pattern of
# every new leaf of the unit: the new leaf hangs on the same
# branch net behind copies of that leaf's own delay cells, so that it arrives with it. Hung
# behind the released delay cell itself, a new leaf doubled that weak cell's load and made its
# leaf 27 ps late. The frozen tree's own leaves keep their sinks.
set step_start [clock milliseconds]
if {$from_step <= 5} {
    set leaf_index 0
    set units [dict create]
    foreach inst $new_flop_insts {
        dict lappend units [lindex [split [$inst getName] .] 0] $inst
    }
    dict for {unit flops} $units {
        # Find the leaf buffers of the unit's released registers on the ungated tree
        set siblings [unit_leaves $block $unit]
        set branches [dict create]
        dict for {name count} $siblings {
            dict incr branches [[lindex [leaf_chain [$block findInst $name]] 0] getName] $count
        }
        puts "eco_v2: $unit offers [dict size $siblings] leaves on [dict size $branches] branch nets"

        # One pattern for all of the unit's new leaves: the leaf nearest the centre of its new
        # flops. Each group taking the leaf nearest its own centre, the counter's two leaves
        # copied delay chains of HB1 and HB2 cells and arrived 29 ps apart at SS, which cost a
        # path between them its setup (-7.9 ps after repair, run r28).
        set sinks [lmap inst $flops { list $inst [inst_xy $inst] }]
        set unit_centre [centroid [lmap sink $sinks { lindex $sink 1 }]]
        set best ""
        dict for {name count} $siblings {
            set buffer [$block findInst $name]
            set gap [distance [inst_xy $buffer] $unit_centre]
            if {$best eq "" || $gap < [lindex $best 1]} { set best [list $buffer $gap] }
        }
        set sibling [lindex $best 0]
        foreach group [split_sinks $sinks $leaf_most [ord::microns_to_dbu $leaf_diameter]] {
            set centre [centroid [lmap sink $group { lindex $sink 1 }]]
            set gap [distance [inst_xy $sibling] $centre]
            lassign [leaf_chain $sibling] branch delays
            set upstream $branch
            set stage 0
            foreach master $delays {
                set delay [odb::dbInst_create $block $master eco_v2_clkdelay_${leaf_index}_$stage]
                set net [odb::dbNet_create $block eco_v2_clknet_delay_${leaf_index}_$stage]
                $net setSigType CLOCK
                [$delay findITerm A] connect $upstream
                [$delay findITerm Y] connect $net
                move_to [dict create [$delay getName] $centre]
                set upstream $net
                incr stage
            }
            set leaf [odb::dbInst_create $block [$sibling getMaster] eco_v2_clkbuf_$leaf_index]
            set net [odb::dbNet_create $block eco_v2_clknet_$leaf_index]
            $net setSigType CLOCK
            [$leaf findITerm A] connect $upstream
            [$leaf findITerm Y] connect $net
            foreach sink $group {
                set clock_pin [[lindex $sink 0] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $net
            }
            move_to [dict create [$leaf getName] $centre]
            puts [format "eco_v2: %s with %d flops of %s on %s through %s, as %s (%.1f um away), leaf %.1f um wide" \
                [$leaf getName] [llength $group] $unit [$branch getName] \
                [expr {[llength $delays] ? [join [lmap master $delays { $master getName }] {, }] : "no delay cell"}] \
                [$sibling getName] [ord::dbu_to_microns [expr {round($gap)}]] [leaf_diameter $net]]
            incr leaf_index
        }
    }
    global_connect
    write_db $build_dir/eco_3_clock.odb
    puts "eco_v2 step 5: $leaf_index clock leaves ([elapsed $step_start])"
    dict set step_times 5 [elapsed $step_start]
}

# Find the nets that the ECO changed and the released cells whose connections it changed
# A changed net is new or has other pins than in the start database. The old wires of these nets
# end on pins that moved or no longer exist, so they are routed again with every net of a new,
# resized or moved cell; every other net keeps its wires. A grown net is a released net that only
# gained pins, on cells that did not move.
proc changed_nets {} {
    global block start_net_pins start_masters start_locations
    set nets [dict create]
    set cells [dict create]
    set grown [dict create]
    set start_pin_net [dict create]
    dict for {name pins} $start_net_pins {
        foreach pin $pins { dict set start_pin_net $pin $name }
    }
    foreach net [$block getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        set pins [lmap iterm [$net getITerms] { $iterm getName }]
        foreach port [$net getBTerms] { lappend pins [$port getName] }
        set pins [lsort $pins]
        if {![dict exists $start_net_pins $name] || [dict get $start_net_pins $name] ne $pins} {
            dict set nets $name $net
            if {[dict exists $start_net_pins $name]} {
                set kept 1
                foreach pin [dict get $start_net_pins $name] {
                    if {$pin ni $pins} { set kept 0; break }
                }
                if {$kept} { dict set grown $name $net }
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_masters $name]} {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            set moved 1
        } else {
            set moved [expr {[dict get $start_masters $name] ne [[$inst getMaster] getName] || [dict get $start_locations $name] ne [$inst getLocation]}]
        }
        set rewired 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![signal_net $net]} continue
            if {$moved} {
                dict set nets [$net getName] $net
                if {[dict exists $start_masters $name]} { dict unset grown [$net getName] }
            }
            if {![dict exists $start_pin_net [$iterm getName]] || [dict get $start_pin_net [$iterm getName]] ne [$net getName]} { set rewired 1 }
        }
        if {($moved || $rewired) && [dict exists $start_masters $name]} { dict set cells $name $inst }
    }
    return [list $nets $cells $grown]
}

# Step 6: place the new cells with every released cell locked
# The gates go to the centroid of their neighbours once more, the flops stay at their homes and
# each leaf buffer and its delay cells stand at the centre of its flops. Legalization moves only
# these cells.
set step_start [clock milliseconds]
if {$from_step <= 6} {
    set new_cells [new_cells]
    set fixed [dict create]
    foreach inst $new_flop_insts { dict set fixed [$inst getName] [inst_xy $inst] }
    set estimate [centroid_locations $new_cells $fixed]
    foreach inst $new_cells {
        if {![string match eco_v2_clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks [dict get $estimate [[$iterm getInst] getName]] }
        }
        dict set estimate [$inst getName] [centroid $sinks]
        set upstream [[$inst findITerm A] getNet]
        while {[set driver [$upstream getFirstOutput]] ne "NULL" && [string match eco_v2_clkdelay_* [[$driver getInst] getName]]} {
            dict set estimate [[$driver getInst] getName] [centroid $sinks]
            set upstream [[[$driver getInst] findITerm A] getNet]
        }
    }
    move_to $estimate

    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    pad_new_gates $new_cells
    set removed_fill [legalize_new_cells $new_cells]

    # Keep the new cells clear of the wires that stay
    # The nets that the ECO changed are routed again; every other net keeps its wires.
    lassign [changed_nets] touched
    lassign [place_clear_of_wires $new_cells [held_wire_nets $touched]] more_fill cleared
    lappend removed_fill {*}$more_fill
    puts "eco_v2: $cleared new cells moved clear of held wires"
    set handle [open $report_dir/eco_v2_fill_removed.txt w]
    foreach entry $removed_fill { puts $handle [join $entry] }
    close $handle
    set farthest 0
    foreach inst $new_cells {
        if {![dict exists $estimate [$inst getName]]} continue
        set moved [distance [inst_xy $inst] [dict get $estimate [$inst getName]]]
        if {$moved > $farthest} { set farthest $moved; set farthest_cell [$inst getName] }
    }
    puts [format "eco_v2: %d new cells legalized, the farthest %s by %.1f um; %d fill cells removed, listed in %s" \
        [llength $new_cells] $farthest_cell [ord::dbu_to_microns $farthest] [llength $removed_fill] $report_dir/eco_v2_fill_removed.txt]

    # Check the new leaves as legalized
    foreach inst $new_cells {
        if {![string match eco_v2_clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        puts [format "eco_v2: %s drives %d flops, %.1f um wide" [$inst getName] [load_count $net] [leaf_diameter $net]]
        if {[leaf_diameter $net] > $leaf_diameter} {
            error "eco_v2: the leaf of [$inst getName] is wider than $leaf_diameter um once placed"
        }
    }
    check_placement -verbose
    write_db $build_dir/eco_4_place.odb
    puts "eco_v2 step 6: placed ([elapsed $step_start])"
    dict set step_times 6 [elapsed $step_start]
}

# Step 7: check the clock before any route
# scripts/clock_report.tcl reads a SPEF if given one, and otherwise extracts any database that
# holds wires, so on the placed ECO database it would read the new leaves, which have no wires
# yet, as bare pins. It is given the start extraction instead, with placement estimates (the kit
# update's RC, clock wires on M5) in place of every changed net, one session a corner. A released
# net that only gained pins keeps its extraction, with a stub to each new pin from its nearest
# released pin: an estimate of the whole branch that feeds the lane 0 and 1 macros put them 41 ps
# late at FF, and a new leaf read without its stub came 52 ps early. The start database is timed
# on its own extraction beside it.
set step_start [clock milliseconds]
set clock_limits {insertion 350 skew 80 slew 60}
set start_spef $::env(START_SPEF)
if {$from_step <= 7} {
    file mkdir $build_dir/clock
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $build_dir/clock/eco_4_place_estimate.spef
    lassign [changed_nets] touched rewired grown
    write_net_names [dict remove $touched {*}[dict keys $grown]] $build_dir/clock/eco_4_place_nets.txt
    write_stubs $grown [kit_wire_rc $kit_update_dir/setRC.tcl] $build_dir/clock/eco_4_place_stubs.txt
    merge_spef $build_dir/clock/eco_4_place_nets.txt $start_spef $build_dir/clock/eco_4_place_estimate_[lindex $corners 0].spef \
        $build_dir/clock/eco_4_place.spef $build_dir/clock/eco_4_place_stubs.txt
    puts "eco_v2: [expr {[dict size $touched] - [dict size $grown]}] changed nets estimated in $build_dir/clock/eco_4_place.spef, [dict size $grown] grown nets on their extraction"

    set clock_figures [dict create]
    set clock_missed 0
    foreach {label database spef} [list before $start_database $start_spef after $build_dir/eco_4_place.odb $build_dir/clock/eco_4_place.spef] {
        foreach corner {SS TT FF} {
            set report $report_dir/eco_v2_clock_${label}_$corner.rpt
            catch {exec env DATABASE=$database SPEF=$spef CORNER=$corner KIT_UPDATE_DIR=$kit_update_dir BUILD_DIR=$build_dir \
                openroad -no_init -exit -threads $thread_count scripts/clock_report.tcl >& $report}
            set handle [open $report]
            set text [read $handle]
            close $handle
            if {![regexp {clk_core at \S+: (\d+) sinks, insertion min [-0-9.]+ mean [-0-9.]+ max ([-0-9.]+) ps, skew ([-0-9.]+) ps} $text -> sinks insertion skew]
                || ![regexp {clk_core clock-pin slew ([-0-9.]+) ps} $text -> slew]} {
                error "eco_v2: no clk_core figures in $report"
            }
            dict set clock_figures $label $corner [list $sinks $insertion $skew $slew]
            puts [format "eco_v2: clk_core %-6s at %s: %d sinks, insertion %.1f ps, skew %.1f ps, clock-pin slew %.1f ps (%s)" \
                $label $corner $sinks $insertion $skew $slew $report]
            if {$label eq "after" && ($insertion > [dict get $clock_limits insertion] || $skew > [dict get $clock_limits skew]
                || ($corner eq "TT" && $slew > [dict get $clock_limits slew]))} {
                puts "eco_v2: MISS clk_core at $corner exceeds insertion [dict get $clock_limits insertion] ps, skew [dict get $clock_limits skew] ps or TT clock-pin slew [dict get $clock_limits slew] ps"
                set clock_missed 1
            }
        }
    }
    puts "eco_v2 step 7: clock [expr {$clock_missed ? "MISSED" : "met"}] at SS, TT and FF ([elapsed $step_start])"
    dict set step_times 7 [elapsed $step_start]
}

# End here when asked to, so that step 8 starts in a session of its own
# In the session that ran steps 1 to 7, repair_design stopped with EST-0104 (inconsistent
# parasitics state); from the placed database in a new session it runs (run r22). make runs the
# script twice so.
if {[info exists ::env(ECO_V2_TO_STEP)] && $::env(ECO_V2_TO_STEP) < 8} {
    puts "eco_v2: ended after step 7 as asked; step 8 starts from $build_dir/eco_4_place.odb"
    exit
}

# Return the number of pins that a design rule check reports as violated
# The report is read rather than sta::max_fanout_violation_count, which crashed (signal 11) when
# called before any fanout report in the session.
proc violation_count {check} {
    return [regexp -all {\(VIOLATED\)} [vt_capture [list report_check_types $check -violators]]]
}

# Return the slew, capacitance and fanout misses and the worst setup and hold slack at each corner
proc repair_figures {} {
    global corners
    set figures [dict create slew [dict size [slew_violators]] \
        capacitance [violation_count -max_capacitance] fanout [violation_count -max_fanout]]
    foreach corner $corners {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
    }
    return $figures
}
proc print_figures {label figures} {
    set text [format "%d slew, %d capacitance and %d fanout pins over" \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
    dict for {key value} $figures {
        if {[regexp {^(setup|hold)_(\w+)$} $key -> check corner]} { append text [format ", %s %.1f ps at %s" $check $value $corner] }
    }
    puts "eco_v2: $label $text"
}

# Step 8: repair on the incremental global route
# The margins and the order are the released ECO stage's: design rules, then hold with the kit's
# delay cells freed, then setup. Every released cell and net that the ECO did not touch is set
# dont_touch, so that the repair adds only new cells and resizes only new or rewired ones.
set step_start [clock milliseconds]
set eco_setup_margin 5
set eco_hold_margin 5
if {$from_step <= 8} {
    source flow/lib/eco_swap.tcl

    # Find the released nets whose paths the new loads make critical
    # New gates that read a released net slow its released paths, which the repair may not
    # touch: the register unit's state decode (fanout 35) lost 27 ps of setup so. The nets whose
    # released driver keeps less than 20 ps over the setup margin on step 7's parasitics get a tap
    # below. The taps go in before the global route, since a tap made after the SPEF is read
    # stops the repair (EST-0104).
    annotate_with_constraints $build_dir/clock/eco_4_place.spef
    set new_set [dict create]
    foreach inst [new_cells] { dict set new_set [$inst getName] 1 }
    set critical_nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $new_set [[$driver getInst] getName]]} continue
        set mixed 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $new_set [[$iterm getInst] getName]]} { set mixed 1; break }
        }
        set pin [get_pins -quiet [$driver getName]]
        if {$mixed && [llength $pin] && [pin_slack $pin max] < $eco_setup_margin + 20} { lappend critical_nets $net }
    }

    # Give new loads of released nets a buffer of their own
    # The repair may not move a held cell's pin, so it stops (RSZ-3006, on the in_valid input
    # buffer's net) where it would buffer a net that feeds both. A released net whose new loads lie
    # more than 10 um from its own pins, or that is critical, feeds them through a tap buffer at its
    # nearest pin, whose net the repair is free to buffer.
    set tap_index 0
    foreach net [lsort -unique [concat $critical_nets [far_new_loads $block $new_set [ord::microns_to_dbu 10.0]]]] {
        dict set new_set [[tap_new_loads $net $new_set $tap_index] getName] 1
        incr tap_index
    }
    puts "eco_v2: $tap_index released nets feed their new loads through a tap buffer, [llength $critical_nets] of them for setup"

    # Route the changed nets globally and time them on the route
    # Their old wires end on pins that moved or no longer exist, so they are removed first, and
    # the router takes every net without wires. Reading a SPEF replaces every estimate, so the
    # changed nets' estimates are merged into a copy of the start extraction, which stays exact
    # for the untouched nets and serves the grown ones as in step 7.
    lassign [changed_nets] touched rewired grown
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/eco_v2_congestion.rpt
    estimate_parasitics -global_routing -spef_file $build_dir/eco_v2_groute_estimate.spef
    write_net_names [dict remove $touched {*}[dict keys $grown]] $build_dir/eco_v2_groute_nets.txt
    write_stubs $grown [kit_wire_rc $kit_update_dir/setRC.tcl] $build_dir/eco_v2_groute_stubs.txt
    merge_spef $build_dir/eco_v2_groute_nets.txt $start_spef $build_dir/eco_v2_groute_estimate_[lindex $corners 0].spef \
        $build_dir/eco_v2_groute.spef $build_dir/eco_v2_groute_stubs.txt
    annotate_with_constraints $build_dir/eco_v2_groute.spef
    puts "eco_v2: [dict size $touched] changed nets routed globally, [dict size $grown] of them timed on their extraction"

    set figures_before [repair_figures]
    print_figures "before repair" $figures_before
    report_stage eco_v2_before_repair

    # Hold every untouched cell and net
    set held_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $new_set $name] || [dict exists $rewired $name] || [$inst isDoNotTouch]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
        set free 0
        foreach iterm [$net getITerms] {
            if {[dict exists $new_set [[$iterm getInst] getName]]} { set free 1; break }
        }
        if {$free} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    puts "eco_v2: [llength $held_insts] cells and [llength $held_nets] nets held, [dict size $rewired] rewired released cells free to resize"

    # Repair slew, capacitance and fanout, then hold, then setup
    lassign [block_names $block] before_insts before_nets
    global_route -start_incremental

    # The error's text names the net only in the log (the Tcl result is the message's number,
    # RSZ-3006, in run r28), so the output is read as well.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {repair_design_rules} message]
        set output [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt > 5 || ![regexp {insert buffer before loads for net (\S+)} "$message\n$output" -> name]} {
            error "eco_v2: repair_design failed: $message"
        }
        set net [$block findNet $name]
        $net setDoNotTouch 0
        dict set new_set [[tap_new_loads $net $new_set $tap_index] getName] 1
        incr tap_index
        puts "eco_v2: repair_design stopped at $name, whose new loads now have a tap buffer"
    }
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    set renamed [rename_added $block $before_insts $before_nets]
    puts "eco_v2: [llength $renamed] cells added by the repair, renamed with the eco_v2_ prefix"

    # Release the held cells and nets
    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }

    # Legalize the new and resized cells
    set movable [new_cells]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
            regsub {_ASAP7_75t_(R|L|SL)$} [dict get $start_masters $name] {} old_cell
            regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new_cell
            if {$old_cell ne $new_cell} { lappend movable $inst }
        }
    }
    pad_new_gates $movable
    set removed_fill [legalize_new_cells $movable]
    lassign [changed_nets] touched
    lassign [place_clear_of_wires $movable [held_wire_nets $touched]] more_fill cleared
    lappend removed_fill {*}$more_fill
    puts "eco_v2: $cleared new cells moved clear of held wires"
    set handle [open $report_dir/eco_v2_fill_removed.txt a]
    foreach entry $removed_fill { puts $handle [join $entry] }
    close $handle
    puts "eco_v2: [llength $movable] new and resized cells legalized, [llength $removed_fill] more fill cells removed"

    # Remove the old wires of the changed nets and end the incremental route
    lassign [changed_nets] touched rewired
    set route_nets [lsort [dict keys $touched]]
    set handle [open $report_dir/eco_v2_route_nets.txt w]
    foreach name $route_nets { puts $handle $name }
    close $handle
    set destroyed 0
    foreach name $route_nets {
        set wire [[dict get $touched $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $report_dir/eco_v2_congestion_repair.rpt
    check_placement -verbose
    global_connect

    # Swap the new registers of failing setup paths to their faster twins
    # The new counter's saturation chain is eight OR5 gates, all SLVT after the repair, and its
    # clock-to-output and setup time are the flops' own: the repair left it 7.9 ps short at SS in
    # run r28 and 7.6 ps in r29. A twin keeps the outline, the pins and the wires. A swap stays if
    # it raises the endpoint's setup slack and keeps its hold slack above the margin and the
    # design's worst setup and hold slack at their floors. The parasitics stay those that the
    # repair read, since a swap moves no wire.
    set flop_swaps 0
    for {set round 0} {$round < 3} {incr round} {
        set progress 0
        foreach endpoint [failing_endpoints max $eco_setup_margin] {
            set path_end [endpoint_path $endpoint max]
            set slack [get_property $path_end slack]
            foreach pin [list [get_property $path_end startpoint] $endpoint] {
                set inst [pin_instance $pin]
                if {$inst eq "NULL" || ![dict exists $new_set [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
                set before [$inst getMaster]
                set best $before
                set best_slack $slack
                set floors [design_floors -1e9 $eco_hold_margin]
                foreach twin [vt_twins $inst faster] {
                    vt_swap $inst $twin
                    set now [endpoint_slack $endpoint max]
                    if {$now > $best_slack + 0.05 && [endpoint_slack $endpoint min] >= $eco_hold_margin && [design_kept $floors]} {
                        set best $twin
                        set best_slack $now
                    }
                }
                vt_swap $inst $best
                if {$best ne $before} {
                    puts [format "eco_v2: setup swap %s %s -> %s (%s %.1f -> %.1f ps)" [$inst getName] [$before getName] \
                        [$best getName] [get_full_name $endpoint] $slack $best_slack]
                    set slack $best_slack
                    incr flop_swaps
                    set progress 1
                }
            }
        }
        if {!$progress} break
    }
    puts "eco_v2: $flop_swaps new registers swapped to faster twins for setup"

    set figures_after [repair_figures]
    print_figures "before repair" $figures_before
    print_figures "after repair " $figures_after
    report_stage eco_v2_after_repair
    foreach corner $corners {
        tee -quiet -append -file $report_dir/eco_v2_after_repair.rpt \
            [list report_checks -path_delay min -group_path_count 10 -format end -corner $corner]
    }
    puts "eco_v2: [llength $route_nets] nets to route in $report_dir/eco_v2_route_nets.txt, $destroyed of them had wires"

    # Write the database, the netlist and the changed nets' guides
    write_db $build_dir/eco_5_repair.odb
    write_verilog -remove_cells [list FILLER* TAPCELL*] $build_dir/eco_5_repair.v
    $block writeGuides $build_dir/eco_v2_all.guide
    exec awk {
        FNR == NR { keep[$1] = 1; next }
        /^\($/ || /^\)$/ || NF > 1 { if (keeping) print; next }
        { keeping = ($1 in keep); if (keeping) print }
    } $report_dir/eco_v2_route_nets.txt $build_dir/eco_v2_all.guide > $build_dir/eco_5_repair.guide
    file delete $build_dir/eco_v2_all.guide
    puts "eco_v2 step 8: repaired, guides of the changed nets in $build_dir/eco_5_repair.guide ([elapsed $step_start])"
    dict set step_times 8 [elapsed $step_start]
}

# Step 9: count the changes against the start database
set step_start [clock milliseconds]
set added 0
set resized 0
set banned 0
set after [dict create]
set handle [open $report_dir/eco_v2_changes.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict set after $name 1
    if {$master in $banned_cells} {
        incr banned
        puts "eco_v2: banned $name $master"
    }
    if {![dict exists $start_masters $name]} {
        puts $handle "added $name $master"
        incr added
    } elseif {[dict get $start_masters $name] ne $master} {
        puts $handle "resized $name [dict get $start_masters $name] $master"
        incr resized
    }
}
set removed 0
dict for {name master} $start_masters {
    if {[dict exists $after $name]} continue
    puts $handle "removed $name $master"
    incr removed
}
close $handle
set changed [expr {$added + $removed + $resized}]
set route_count [expr {[file exists $report_dir/eco_v2_route_nets.txt] ? [llength [split [string trim [exec cat $report_dir/eco_v2_route_nets.txt]] "\n"]] : 0}]
puts [format "eco_v2 step 9: %d added, %d removed, %d resized, %d changed of %d start instances (%.2f%%, target under 2%%), %d banned, %d nets to route (%s)" \
    $added $removed $resized $changed $start_instances [expr {100.0 * $changed / $start_instances}] $banned $route_count [elapsed $step_start]]
dict set step_times 9 [elapsed $step_start]
dict for {step time} $step_times { puts "eco_v2: step $step took $time" }
puts "eco_v2: done in [elapsed $run_start]"

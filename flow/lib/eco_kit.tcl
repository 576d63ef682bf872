# Kit-update ECO

set stage_input $::env(FROZEN_DATABASE)
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco_swap.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $thread_count}]
set_thread_count $eco_threads
set block [ord::get_db_block]
puts "eco_kit: frozen database $stage_input, output in $build_dir"

# Take the kit update's files from the build folder
set kit_update_dir $::env(KIT_UPDATE_DIR)
foreach file {setRC.tcl rcx_patterns.rules banned_cells.txt} {
    if {![file exists $kit_update_dir/$file]} {
        error "eco_kit: the kit update's $file is missing from $kit_update_dir (make kit-update)"
    }
}
source $kit_update_dir/setRC.tcl

# Bar the banned cells as the kit update lists them
set handle [open $kit_update_dir/banned_cells.txt]
set banned_cells [split [string trim [read $handle]]]
close $handle
if {![llength $banned_cells]} {
    error "eco_kit: $kit_update_dir/banned_cells.txt lists no cell"
}
set dont_use_cells [lsort -unique [concat $dont_use_cells $banned_cells]]
set_dont_use $dont_use_cells
puts "eco_kit: [llength $banned_cells] banned cells: [join $banned_cells {, }]"

# Extract parasitics in a session of its own
# Extraction drops the router's patches from the database that it reads, so a session that goes
# on to route must not extract. The result is read back once for each corner, because annotation
# by extract_parasitics alone misread hold at the fast corner.
proc extract_spef {database name} {
    global build_dir kit_update_dir
    set spef $build_dir/$name.spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef KIT_UPDATE_DIR=$kit_update_dir \
        openroad -no_init -exit flow/lib/kit_update_extract.tcl >@ stdout 2>@ stderr
    return $spef
}
# The functional constraints are read again between two readings of the parasitics, as sign-off
# reads them: the port budgets count from the mean clock arrival at the registers, taken when the
# constraints are read, and a port load set by them is timed wrongly until the parasitics are read
# again. Read before the parasitics, the reference register is taken on unextracted wires: on the
# result of r35's kit-update ECO, a slow-corner session read the hit port's setup at -21.5 ps that
# way and at -8.7 ps in this order, as sign-off did; with both corners loaded this order reads
# -7.9 ps, inside the setup margin below.
proc annotate_spef {spef} {
    global corners sdc_func
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    foreach sdc $sdc_func { read_constraints $sdc }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
annotate_spef [extract_spef $stage_input eco_kit_before]
report_stage eco_kit_before

# Return the worst slew, capacitance and fanout misses, setup and hold slack, as a dict
proc eco_figures {} {
    return [dict create \
        slew [dict size [slew_violators]] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        setup [worst_slack -max] \
        hold [worst_slack -min]]
}
set figures [eco_figures]
puts [format "eco_kit: before repair %d slew, %d capacitance and %d fanout pins over, setup %.1f ps, hold %.1f ps" \
    {*}[dict values $figures]]

# Record every instance and its master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Return the smallest allowed cell of a banned cell's family and threshold voltage
# The family is the name up to the drive (INV, BUF), so an INVx1 becomes the narrowest inverter
# that neither the kit update nor the flow bars.
proc smallest_allowed {name} {
    global dont_use_cells
    regexp {^([A-Z0-9]+?)x.*_ASAP7_75t_(R|L|SL)$} $name -> family tag
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set candidate [$master getName]
            if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${tag}\$" $candidate]} continue
            set barred 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $candidate]} { set barred 1 }
            }
            if {$barred} continue
            if {$best eq "" || [$master getWidth] < [$best getWidth]} { set best $master }
        }
    }
    return $best
}

# Replace every banned instance
# A twin of another threshold voltage shares the outline and wiring, so an SLVT XOR2 or XNOR2
# goes to its LVT twin in place. A banned inverter has no allowed twin in any threshold voltage
# and is resized, which needs placement and a route of its nets.
set banned_swaps 0
set resized {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned_cells} continue
    set twin [lindex [vt_twins $inst slower] 0]
    if {$twin ne ""} {
        vt_swap $inst $twin
        incr banned_swaps
        puts "eco_kit: banned [$inst getName] $name -> [$twin getName]"
        continue
    }
    set replacement [smallest_allowed $name]
    if {$replacement eq ""} {
        error "eco_kit: no allowed replacement for [$inst getName] $name"
    }
    vt_swap $inst $replacement
    lappend resized $inst
    puts "eco_kit: banned [$inst getName] $name -> [$replacement getName], resized"
}
puts "eco_kit: $banned_swaps banned instances swapped in place, [llength $resized] resized"

# Repair setup from an input port by slowing the capture register's clock leaf
# The port budgets count from the mean clock arrival at the registers. The hit output registers
# (u_hit_queue.hit_data), loaded through a plain enable, hang on ungated leaves whose clock comes
# some 75 ps before that mean at SS, so the hit_ready paths into them have the least time of any
# port path, and every gate on them is SLVT already. A leaf buffer's slower twin delays every
# register on its leaf by the same amount: the paths into them gain that time and the paths out of
# them lose it (the hit_data outputs keep over 200 ps of setup at SS). On the kit-update result of
# r35, with both corners loaded, the leaves of hit_data[50], [39] and [54] at RVT took the worst
# setup from -7.9 to +5.4 ps, with the worst hold unchanged. Only endpoints whose worst path starts
# at an input port are tried, and only leaf buffers whose every load is a register's clock pin or
# one of the tree's dummy loads. A twin stays if the endpoint gains, the setup slack through each
# register's outputs and the hold slack at its inputs stay at the margins or where they were, and
# the design's worst setup and hold keep their floors. Returns the number of swaps kept.
proc leaf_registers {driver} {
    set registers {}
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} { return {} }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [pin_instance $load]
        if {$inst eq "NULL"} { return {} }
        set name [[$inst getMaster] getName]
        if {[string match *DFF* $name] || [string match SDF* $name]} {
            lappend registers [get_cells -of_objects $load]
            continue
        }
        # The tree's dummy loads (clkload*) drive nothing and may stay on the leaf
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return {} }
        }
    }
    return $registers
}
proc leaf_floors {registers leaf_net setup_margin hold_margin} {
    set floors {}
    foreach cell $registers {
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net] || [get_full_name $net] eq $leaf_net} continue
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                lappend floors $pin max [expr {min($setup_margin, [pin_slack $pin max])}]
            } elseif {$direction eq "input"} {
                lappend floors $pin min [expr {min($hold_margin, [pin_slack $pin min])}]
            }
        }
    }
    return $floors
}
proc leaf_floors_kept {floors} {
    foreach {pin min_max floor} $floors {
        if {[pin_slack $pin $min_max] < $floor - 0.05} { return 0 }
    }
    return 1
}
proc swap_leaves_for_setup {margin hold_margin} {
    set kept 0
    set tried [dict create]
    foreach endpoint [failing_endpoints max $margin] {
        if {[get_property $endpoint is_port]} continue
        set path_end [endpoint_path $endpoint max]
        if {$path_end eq ""} continue
        set slack [get_property $path_end slack]
        if {$slack >= $margin || ![get_property [get_property $path_end startpoint] is_port]} continue
        set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock"]
        if {[llength $clock_pins] != 1} continue
        lassign [pin_driver [get_full_name $clock_pins]] leaf driver
        if {$leaf eq "" || $leaf eq "NULL" || [dict exists $tried [$leaf getName]]} continue
        dict set tried [$leaf getName] 1
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        set registers [leaf_registers $driver]
        if {![llength $registers]} continue
        set floors [leaf_floors $registers [get_full_name [get_nets -of_objects $driver]] $margin $hold_margin]
        set design [design_floors $margin $hold_margin]
        set before [$leaf getMaster]
        set best $before
        set best_slack $slack
        foreach twin [vt_twins $leaf slower] {
            vt_swap $leaf $twin
            set now [endpoint_slack $endpoint max]
            if {$now > $best_slack + 0.05 && [leaf_floors_kept $floors] && [design_kept $design]} {
                set best $twin
                set best_slack $now
            }
        }
        vt_swap $leaf $best
        if {$best ne $before} {
            puts [format "eco swap: setup leaf %s %s -> %s (%s %.1f -> %.1f ps, %d registers on the leaf)" [$leaf getName] \
                [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack [llength $registers]]
            incr kept
        }
    }
    return $kept
}

# Margins of the ECO
# The extraction read here is the one that sign-off uses, so setup and hold keep 5 ps each. A cell
# slowed for hold keeps 10 ps of setup through it. The repair with new cells ahead of the whole
# design's new route keeps 15 ps of setup, because that route moves every wire: in r35 the worst
# hit port path lost 8 ps between the repair's reading (+3.8 ps) and the routed extraction's.
set eco_setup_margin 5
set eco_hold_margin 5
set eco_route_setup_margin 15
set eco_hold_setup_margin 10

# Swap threshold voltages first
# Slew, then setup, then hold, all on the kit update's extraction at both corners. A swap keeps
# every wire, so the parasitics read stay exact.
set slew_swaps [swap_for_slew $eco_hold_margin]
set setup_swaps [swap_for_setup $eco_setup_margin $eco_hold_margin]
incr setup_swaps [swap_leaves_for_setup $eco_setup_margin $eco_hold_margin]
set hold_swaps [swap_for_hold $eco_hold_margin $eco_hold_setup_margin]
set figures [eco_figures]
puts [format "eco_kit: %d slew, %d setup and %d hold swaps; then %d slew, %d capacitance and %d fanout pins over, setup %.1f ps, hold %.1f ps" \
    $slew_swaps $setup_swaps $hold_swaps {*}[dict values $figures]]
set swaps_only [expr {![llength $resized] && [dict get $figures slew] == 0 && [dict get $figures capacitance] == 0
    && [dict get $figures fanout] == 0 && [dict get $figures setup] >= 0 && [dict get $figures hold] >= 0}]

# Repair slew, capacitance and fanout, then hold, then setup, with new and resized cells
# Only when the swaps or a resized banned cell left a miss. Hold takes the kit's HB delay cells,
# barred elsewhere, as in the earlier stages. As in the routed-database ECO of the first closure,
# the repair times existing nets on the extraction read above and new nets on the wire-load
# estimate: an incremental global route started in a session that has not routed globally routes
# no net, so it frames nothing here. The whole design is routed again after the repair, which
# moves every wire, so slew is repaired to a quarter below the limit and the swaps after the
# route take what is left.
set rerouted 0
if {!$swaps_only} {
    remove_fillers
    repair_design_rules 25
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $eco_route_setup_margin -skip_last_gasp

    # Find the new and resized cells
    # A threshold-voltage swap keeps its outline and wiring, so only these are placed again.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            continue
        }
        regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {} old_cell
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} new_cell
        if {$old_cell ne $new_cell} {
            lappend changed $inst
        }
    }

    # Place only the changed cells
    # Every other cell is locked around legalization, so that no routed cell moves.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Route the whole design again from a new global route
    # Every wire is removed and the design is routed globally and in detail as in the route stage,
    # with its layers and adjustments, which gives the new nets their guides. Routing only the
    # changed nets and their neighbours over the old wires left markers on the upper clock tree's
    # double-spacing nets in the first closure's ECO.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco_kit: the wires of $rerouted nets removed, [llength $changed] cells new or resized"
    set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
    set_global_routing_layer_adjustment M2-[lindex $signal_layers 1] 0.25
    set_global_routing_layer_adjustment M6 0.05
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/eco_kit_congestion.rpt -verbose
    if {[info exists ::env(ECO_KIT_ROUTE)] && !$::env(ECO_KIT_ROUTE)} {
        error "eco_kit: stopped before the detailed route, as ECO_KIT_ROUTE=0 asks"
    }
    detailed_route -output_drc $report_dir/eco_kit_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco_kit: detailed route left $violations violations"

    # Fill the rows again and tie the new cells to the supplies
    set fillers {}
    foreach tag $vt_tags {
        lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    filler_placement $fillers
    global_connect
    check_placement -verbose
    write_db $build_dir/eco_kit_routed.odb
    if {$violations} {
        error "eco_kit: the detailed route left $violations violations, listed in $report_dir/eco_kit_drc.rpt"
    }

    # Swap again on the new route's own extraction
    # The repair timed the new nets on estimates and the route changed every wire, so the swaps
    # run once more, with the same margins and order, on the routed result's extraction. A swap
    # moves no wire, so the extraction stays exact; the swaps are counted below with the rest.
    annotate_spef [extract_spef $build_dir/eco_kit_routed.odb eco_kit_routed]
    set late_slew_swaps [swap_for_slew $eco_hold_margin]
    set late_setup_swaps [swap_for_setup $eco_setup_margin $eco_hold_margin]
    incr late_setup_swaps [swap_leaves_for_setup $eco_setup_margin $eco_hold_margin]
    set late_hold_swaps [swap_for_hold $eco_hold_margin $eco_hold_setup_margin]
    set figures [eco_figures]
    puts [format "eco_kit after the route: %d slew, %d setup and %d hold swaps; then %d slew, %d capacitance and %d fanout pins over, setup %.1f ps, hold %.1f ps" \
        $late_slew_swaps $late_setup_swaps $late_hold_swaps {*}[dict values $figures]]
}

# Count the added, removed and resized instances
# Fill is left out, since the fallback removes and places it again.
set physical {^(TAPCELL|FILLER|DECAP)}
set added 0
set resized_count 0
set change_file [open $report_dir/eco_kit_changes.rpt w]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $physical $master]} continue
    dict set after $name 1
    if {![dict exists $before $name]} {
        puts $change_file "added $name $master"
        incr added
    } elseif {[dict get $before $name] ne $master} {
        puts $change_file "resized $name [dict get $before $name] $master"
        incr resized_count
    }
}
set removed 0
dict for {name master} $before {
    if {[regexp $physical $master] || [dict exists $after $name]} continue
    puts $change_file "removed $name $master"
    incr removed
}
close $change_file
puts "eco_kit: $added added, $removed removed and $resized_count resized instances, $rerouted nets routed again"

# Write the database, DEF and netlist
# Extraction drops the router's patches, so these are written first and extracted elsewhere.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list FILLER* TAPCELL*] $build_dir/final.v

# Extract the result with the kit update's rules and time it
set final_spef [extract_spef $build_dir/final.odb final]
annotate_spef $final_spef
report_stage eco_kit
set figures [eco_figures]
puts [format "eco_kit: final %d slew, %d capacitance and %d fanout pins over, setup %.1f ps, hold %.1f ps" \
    {*}[dict values $figures]]

# Stream the GDS
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set gds_files [lmap tag $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_ $tag _220121a.gds }]
exec klayout -zz -r flow/lib/stream_gds.py \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd def_file=$build_dir/final.def \
    -rd lef_files=[join $lefs ,] \
    -rd gds_files=[join $gds_files ,] \
    -rd top=$design \
    -rd allow_empty=fakeram.* \
    -rd out_file=$build_dir/final.gds >@ stdout 2>@ stderr

# Routed-database ECO

set stage_input $::env(BUILD_DIR)/7_route.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco_swap.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set_dont_use $dont_use_cells
set_thread_count 12
set block [ord::get_db_block]
set kit_update_dir [expr {[info exists ::env(KIT_UPDATE_DIR)] ? $::env(KIT_UPDATE_DIR) : "$build_dir/kit_update"}]
foreach file {setRC.tcl rcx_patterns.rules} {
    if {![file exists $kit_update_dir/$file]} {
        error "eco: the kit update's $file is missing from $kit_update_dir (make kit-update)"
    }
}

# Extract parasitics in a session of its own
# Extraction drops the router's patches from the database that it reads: done in this session, it
# left the ECO's router 783,663 markers. The result is read back once for each corner: annotated
# by extract_parasitics alone, the fast corner of r15 read a hold slack of -37.2 ps where a
# session of its own read -1.0 ps.
proc extract_spef {database name {script flow/lib/extract.tcl}} {
    global build_dir kit_update_dir
    set spef $build_dir/$name.spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef KIT_UPDATE_DIR=$kit_update_dir \
        openroad -no_init -exit $script >@ stdout 2>@ stderr
    return $spef
}
proc annotate_spef {spef {corner_list ""}} {
    global corners
    if {$corner_list eq ""} { set corner_list $corners }
    foreach corner $corner_list {
        read_spef -corner $corner $spef
    }
}
set nominal_spef [extract_spef $stage_input 7_eco_before]
set kit_update_spef [extract_spef $stage_input 7_eco_kit_update flow/lib/kit_update_extract.tcl]
annotate_spef $nominal_spef
report_stage 7_eco_before

# Record every instance and its master before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Margins of the ECO
# Setup keeps the kit update's 15 ps guard band on the kit update's own extraction at SS, which
# is the worse of the two for every path; hold keeps 5 ps on the present extraction. A cell slowed
# for hold keeps 40 ps of setup on the present extraction, since the kit update's capacitance
# costs wire-dominated paths up to 23 ps.
set eco_setup_margin 15
set eco_hold_margin 5
set eco_hold_setup_margin 40

# Swap threshold voltages first
# Slew on the present extraction, setup on the kit update's extraction at SS, then hold on the
# present extraction at both corners. A swap keeps every wire, so the parasitics read stay exact.
set slew_swaps [swap_for_slew $eco_hold_margin]
annotate_spef $kit_update_spef SS
set setup_swaps [swap_for_setup $eco_setup_margin $eco_hold_margin]
set kit_update_setup [worst_slack -max]
annotate_spef $nominal_spef SS
set hold_swaps [swap_for_hold $eco_hold_margin $eco_hold_setup_margin]
set slew_left [dict size [slew_violators]]
set setup_left [worst_slack -max]
set hold_left [worst_slack -min]
puts [format "eco: %d slew, %d setup and %d hold swaps; then %d slew pins over, setup %.1f ps (%.1f ps on the kit update's extraction), hold %.1f ps" \
    $slew_swaps $setup_swaps $hold_swaps $slew_left $setup_left $kit_update_setup $hold_left]
set swaps_only [expr {$slew_left == 0 && $setup_left >= 0 && $kit_update_setup >= 0 && $hold_left >= 0}]

# Keep the swaps alone on request
# With ECO_SWAPS_ONLY=1 the stage writes the swapped database with its routed wires even when
# misses are left, for a sign-off run when a new detailed route cannot be afforded (r20: the
# router stopped twice on pins without access, each time after 15 to 40 minutes). The misses
# stand in the log line above and in the stage's report.
if {!$swaps_only && [info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY)} {
    puts "WARNING: eco: ECO_SWAPS_ONLY=1 keeps the swaps alone, with the misses above left"
    set swaps_only 1
}
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Repair slew, capacitance and fanout, then hold, then setup, with new and resized cells
# Only when the swaps left a miss. The earlier stages repair on estimated parasitics, so this
# round takes only what extraction shows beyond them. Hold takes the kit's HB delay cells, barred
# elsewhere, as in the earlier stages.
# The repair times existing nets on the extraction read above and new nets on the wire-load
# estimate. No incremental global route frames it: in a session that has not routed globally,
# global_route -start_incremental has nothing to start from, and -end_incremental routed no net
# (GRT-0014 "Routed nets: 0" on r34's routed database), so the new nets got no guides.
# The new route moves every wire, and a net's far-pin slew can change by a quarter: r34's net729,
# 260 ps on the route stage's extraction at FF, read 324 ps over the 320 ps limit after the stage's
# new route, with its capacitance unchanged within 5%. So slew is repaired here to a quarter below
# the limit (240 ps), which on r34's routed database takes 68 nets, and the swaps after the new
# route take what is left.
if {!$swaps_only} {
    remove_fillers
    repair_design_rules 25
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
    set_dont_use $dont_use_cells
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}

# Find the new and resized cells
# A threshold-voltage swap keeps its outline and wiring, so only new cells and cells of another
# size are placed and routed again; every changed master is counted and listed.
set changed {}
set swapped 0
set change_file [open $report_dir/7_eco_changes.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        puts $change_file "new $name $master"
        lappend changed $inst
    } elseif {[dict get $before $name] ne $master} {
        puts $change_file "changed $name [dict get $before $name] $master"
        regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {} old_cell
        regsub {_ASAP7_75t_(R|L|SL)$} $master {} new_cell
        if {$old_cell eq $new_cell} {
            incr swapped
        } else {
            lappend changed $inst
        }
    }
}
close $change_file
puts "eco: [expr {$swapped + [llength $changed]}] changed cells, $swapped of them threshold-voltage swaps"
set count_file [open $report_dir/7_eco_changes.txt w]
puts $count_file [expr {$swapped + [llength $changed]}]
close $count_file

# Keep the routed database's wires when swaps alone served
# A swap changes no outline, pin or wire, so the router's result and its marker count stand.
if {$swaps_only} {
    write_db $build_dir/7_eco.odb
    file copy -force $report_dir/7_route_drc_count.txt $report_dir/7_eco_drc_count.txt
    annotate_spef [extract_spef $build_dir/7_eco.odb 7_eco_after]
    report_stage 7_eco
    exit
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
# On a database with wires, the detailed router assigns tracks to every net's guides again (r33
# and r34: about 492,400 guides, as many as the route stage's), with the old wires loaded. After
# the r33 stage had removed only the wires of the changed cells and their neighbours, it ended
# at 82 markers, 57 of them on the upper clock tree's double-spacing nets, at M1 and M2 beside
# the tree's cells and some between a net and itself; r34's first attempt went the same way
# (171 markers at 30% of its first iteration, where the route stage had cleared every marker).
# So every wire is removed, the global route is made again on the new placement with the route
# stage's layers and adjustments (which gives the new nets their guides), and the detailed route
# runs as in the route stage.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: the wires of $cleared nets removed, [llength $changed] cells new or resized"
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
set_global_routing_layer_adjustment M2-[lindex $signal_layers 1] 0.25
set_global_routing_layer_adjustment M6 0.05
global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_eco_congestion.rpt -verbose
detailed_route -output_drc $report_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco detailed route: $violations violations"

# Fill the rows again and tie the new cells to the supplies
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/7_eco.odb
set count_file [open $report_dir/7_eco_drc_count.txt w]
puts $count_file $violations
close $count_file
if {$violations} {
    puts "WARNING: the ECO's detailed route left $violations violations, listed in $report_dir/7_eco_drc.rpt"
}

# Swap again on the new route's own extraction
# The repair above timed the new nets on estimates, and the new route changed every wire, so the
# swaps run once more on the extraction of the routed result, with the same margins and order as
# before the route. A swap moves no wire, so the extraction stays exact, and the database is
# written again only when a swap was made.
set routed_masters [dict create]
foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_nominal [extract_spef $build_dir/7_eco.odb 7_eco_routed]
set routed_kit_update [extract_spef $build_dir/7_eco.odb 7_eco_routed_kit_update flow/lib/kit_update_extract.tcl]
annotate_spef $routed_nominal
set late_slew_swaps [swap_for_slew $eco_hold_margin]
annotate_spef $routed_kit_update SS
set late_setup_swaps [swap_for_setup $eco_setup_margin $eco_hold_margin]
set late_kit_update_setup [worst_slack -max]
annotate_spef $routed_nominal SS
set late_hold_swaps [swap_for_hold $eco_hold_margin $eco_hold_setup_margin]
puts [format "eco after the route: %d slew, %d setup and %d hold swaps; then %d slew pins over, setup %.1f ps (%.1f ps on the kit update's extraction), hold %.1f ps" \
    $late_slew_swaps $late_setup_swaps $late_hold_swaps [dict size [slew_violators]] [worst_slack -max] $late_kit_update_setup [worst_slack -min]]
set late_swaps [expr {$late_slew_swaps + $late_setup_swaps + $late_hold_swaps}]
if {$late_swaps} {
    # The swaps after the route are listed as such, and the count is made again against the
    # routed database that the stage started from
    set change_file [open $report_dir/7_eco_changes.rpt a]
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] ne $master} {
            puts $change_file "swapped after the route $name [dict get $routed_masters $name] $master"
        }
        if {[string match FILLER* $master]} continue
        if {![dict exists $before $name] || [dict get $before $name] ne $master} { incr total }
    }
    close $change_file
    set count_file [open $report_dir/7_eco_changes.txt w]
    puts $count_file $total
    close $count_file
    write_db $build_dir/7_eco.odb
}

# Time the result on its own extraction
annotate_spef [extract_spef $build_dir/7_eco.odb 7_eco_after]
report_stage 7_eco

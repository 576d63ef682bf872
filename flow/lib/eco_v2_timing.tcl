# Version-2 timing repair on the routed database, and the level's final views
# The route of the changed nets leaves setup short on the kit update's extraction, where the repair
# on the global route's estimate had met it (run r31: -22.0 ps at SS on the register unit's released
# paths from u_regs.state[0], and -19.8 ps on the new counter's saturation paths). Each cell of the
# kit has threshold-voltage twins with one outline, one pin shape and one wiring, so this stage
# repairs by swaps alone: no cell moves, no net is routed again, and the routed extraction stays
# the one that the timing reads. The swapped database is saved as eco_7_timing.odb and written as
# the level's final views; the final SPEF is extracted again from it.

set run_start [clock milliseconds]
set stage_input $::env(BUILD_DIR)/eco_6_routed.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco_swap.tcl
source flow/lib/eco_v2_procs.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set block [ord::get_db_block]
puts "eco_v2_timing: start database $stage_input, output in $build_dir"

# Take the kit update's RC and banned cells
# The banned cells are already in the setup's dont_use list; the file is read to check that.
set kit_update_dir $::env(KIT_UPDATE_DIR)
foreach file {setRC.tcl rcx_patterns.rules banned_cells.txt} {
    if {![file exists $kit_update_dir/$file]} {
        error "eco_v2_timing: the kit update's $file is missing from $kit_update_dir"
    }
}
source $kit_update_dir/setRC.tcl
set handle [open $kit_update_dir/banned_cells.txt]
set banned_cells [split [string trim [read $handle]]]
close $handle
set dont_use_cells [lsort -unique [concat $dont_use_cells $banned_cells]]
set_dont_use $dont_use_cells

# Time the routed database on its extraction
set routed_spef $build_dir/eco_6_routed.spef
annotate_with_constraints $routed_spef

# Return the worst setup and hold slack at each corner and the setup endpoints below zero
proc timing_figures {} {
    global corners
    set figures [dict create]
    foreach corner $corners {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
    }
    dict set figures setup_failing [llength [failing_endpoints max 0]]
    dict set figures hold_failing [llength [failing_endpoints min 0]]
    return $figures
}
proc print_figures {label figures} {
    global corners
    set text ""
    foreach corner $corners {
        append text [format "%s setup %.1f ps, hold %.1f ps; " $corner [dict get $figures setup_$corner] [dict get $figures hold_$corner]]
    }
    append text [format "%d setup and %d hold endpoints below 0" [dict get $figures setup_failing] [dict get $figures hold_failing]]
    puts "eco_v2_timing: $label $text"
}
set figures_before [timing_figures]
print_figures "routed:" $figures_before
report_stage eco_v2_routed_timing

# Return the worst path end at an endpoint, setup (max) or hold (min), over every path group, or an
# empty string
# eco_swap.tcl's endpoint_path takes the first path end that find_timing_paths returns, which at an
# endpoint of two groups can be the better one: u_regs.read_select[57] ends a clk_core path 22.0 ps
# short and a set_max_delay path 259.5 ps over, and the first read 259.5 ps, so no swap was tried.
proc worst_path {endpoint min_max} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max -to $endpoint -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    return $worst
}

# Return the worst slack at an endpoint in ps over every path group, setup (max) or hold (min)
proc worst_endpoint_slack {endpoint min_max} {
    set path_end [worst_path $endpoint $min_max]
    if {$path_end eq ""} { return 1e9 }
    return [get_property $path_end slack]
}

# Return the cells of a path that a swap may touch, launch side first, each as a list of its
# instance and its output pin
# A launch or capture register is added only if it is one of the ECO's own (a new register); the
# released registers are frozen. A new launch register comes first, since its clock-to-output falls
# with its threshold voltage: on r36's swapped database the new counter's saturation paths still
# missed by up to 15.3 ps from stall_cycles[3] and [1], both LVT, and those two at SLVT took the
# worst setup at SS to +4.9 ps with hold unchanged (outside make). The capturing register comes
# last, since its setup time falls with its threshold voltage.
proc swap_candidates {path_end} {
    global new_register_names
    set cells {}
    set start [get_property $path_end startpoint]
    if {![get_property $start is_port]} {
        set inst [pin_instance $start]
        if {$inst ne "NULL" && [dict exists $new_register_names [$inst getName]] && ![vt_fixed $inst 1]} {
            lappend cells [list $inst $start]
        }
    }
    lappend cells {*}[path_instances $path_end]
    set endpoint [get_property $path_end endpoint]
    set inst [pin_instance $endpoint]
    if {$inst ne "NULL" && [dict exists $new_register_names [$inst getName]] && ![vt_fixed $inst 1]} {
        lappend cells [list $inst $endpoint]
    }
    return $cells
}

# The new registers, named as the reference names them
# The ECO's report of its changes lists each added instance; those without the eco_v2_ prefix are
# the new registers. Each line is read as text, since a name holds escaped brackets that a Tcl
# list would unescape (u_regs.stall_cycles\[21\]$_SDFFE_PN0P_ read as stall_cycles[21] matched
# no instance in a trial, so no capturing register was tried).
set new_register_names [dict create]
set handle [open $report_dir/eco_v2_changes.rpt]
foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^(added|removed|resized) (\S+) } $line -> change name]} {
        error "eco_v2_timing: unread line '$line' in $report_dir/eco_v2_changes.rpt"
    }
    if {$change eq "added" && ![string match eco_v2_* $name]} {
        if {[$block findInst $name] eq "NULL"} { error "eco_v2_timing: new register $name is not in the database" }
        dict set new_register_names $name 1
    }
}
close $handle
if {[dict size $new_register_names] != 35} {
    error "eco_v2_timing: [dict size $new_register_names] new registers in $report_dir/eco_v2_changes.rpt, expected 35"
}
puts "eco_v2_timing: [dict size $new_register_names] new registers may be swapped where they launch or capture"

# Repair setup by swapping each failing path's cells to their fastest twins, launch side first
# The paths short after the route share their first cells (u_regs.state[0]'s decode feeds twenty
# read_select endpoints), so a swap there repairs many endpoints at once; walking from the launch
# side takes those first. A swap stays if it raises the endpoint's slack, keeps the endpoint's hold
# slack at the hold margin and keeps the design's worst setup and hold slack at their floors
# (eco_swap.tcl). A swap moves no wire, so the extraction read above stays valid. Only the fastest
# twin is tried, since each trial times the whole design again (about 8 s at two corners) and the
# SLVT twin gained the most on every cell of a trial on r31's database that tried both.
proc swap_paths_for_setup {margin hold_margin} {
    set kept {}
    for {set round 0} {$round < 4} {incr round} {
        set endpoints [failing_endpoints max $margin]
        if {![llength $endpoints]} break
        set progress 0
        foreach endpoint $endpoints {
            set path_end [worst_path $endpoint max]
            set slack [get_property $path_end slack]
            if {$slack >= $margin} continue
            foreach cell [swap_candidates $path_end] {
                lassign $cell inst output
                if {$slack >= $margin} break
                set before [$inst getMaster]
                set best $before
                set best_slack $slack
                set floors [design_floors -1e9 $hold_margin]
                foreach twin [lrange [vt_twins $inst faster] end end] {
                    vt_swap $inst $twin
                    set now [worst_endpoint_slack $endpoint max]
                    if {$now > $best_slack + 0.05 && [worst_endpoint_slack $endpoint min] >= $hold_margin && [design_kept $floors]} {
                        set best $twin
                        set best_slack $now
                    }
                }
                vt_swap $inst $best
                if {$best ne $before} {
                    puts [format "eco_v2_timing: setup swap %s %s -> %s (%s %.1f -> %.1f ps)" [$inst getName] \
                        [$before getName] [$best getName] [get_full_name $endpoint] $slack $best_slack]
                    lappend kept [list [$inst getName] [$before getName] [$best getName]]
                    set slack $best_slack
                    set progress 1
                }
            }
        }
        if {!$progress} break
    }
    return $kept
}

# Setup to 3 ps at every loaded corner, hold kept at 1 ps
# Sign-off reads the same extraction rules on the same wires, and its slack stood within a few
# tenths of a picosecond of the flow's on the kit-update level.
set setup_margin 3.0
set hold_margin 1.0
# Repair slew first by swapping each violating net's driver to a faster twin (eco_swap.tcl)
# The route left five new registers' scan-enable pins 0.2 to 0.6 ps over the 320 ps limit at SS,
# on the tap buffer that feeds all 34 new flops (run r32).
set step_start [clock milliseconds]
set slew_before [dict size [slew_violators]]
set slew_swaps [swap_for_slew $hold_margin]
set slew_after [dict size [slew_violators]]
puts "eco_v2_timing: $slew_swaps slew swaps, $slew_before slew pins over before and $slew_after after ([elapsed $step_start])"

set step_start [clock milliseconds]
set setup_swaps [swap_paths_for_setup $setup_margin $hold_margin]
puts "eco_v2_timing: [llength $setup_swaps] setup swaps ([elapsed $step_start])"

# Repair any hold miss left by swaps to slower twins, as the kit-update level's stage does
set step_start [clock milliseconds]
set hold_swaps [swap_for_hold $hold_margin $setup_margin]
puts "eco_v2_timing: $hold_swaps hold swaps ([elapsed $step_start])"

# Write the swaps and the figures
set figures_after [timing_figures]
set slew_left [slew_violators]
if {[dict size $slew_left]} {
    puts "eco_v2_timing: MISS [dict size $slew_left] slew pins over after the swaps: [join [dict keys $slew_left] {, }]"
}
print_figures "routed:" $figures_before
print_figures "swapped:" $figures_after
set handle [open $report_dir/eco_v2_timing_swaps.txt w]
foreach swap $setup_swaps { puts $handle "setup [join $swap]" }
close $handle
report_stage eco_v2_swapped_timing
foreach corner $corners {
    tee -quiet -append -file $report_dir/eco_v2_swapped_timing.rpt \
        [list report_checks -path_delay min -group_path_count 10 -format end -corner $corner]
}

# Save the database and write the level's views
write_db $build_dir/eco_7_timing.odb
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list FILLER* TAPCELL*] $build_dir/final.v

# Extract the final database with the kit update's rules in a session of its own and time it
exec env EXTRACT_DB=$build_dir/final.odb EXTRACT_SPEF=$build_dir/final.spef KIT_UPDATE_DIR=$kit_update_dir \
    openroad -no_init -exit flow/lib/kit_update_extract.tcl >@ stdout 2>@ stderr
annotate_with_constraints $build_dir/final.spef
set figures_final [timing_figures]
print_figures "final:" $figures_final
report_stage eco_v2_final
foreach corner $corners {
    tee -quiet -append -file $report_dir/eco_v2_final.rpt \
        [list report_checks -path_delay min -group_path_count 10 -format end -corner $corner]
}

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
puts "eco_v2_timing: done in [elapsed $run_start]"

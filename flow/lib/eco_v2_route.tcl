# Version-2 ECO route
# The changed nets are routed with every other net held (the route), the routed wiring is joined
# into the database and saved as eco_6_route.odb, and any markers left are mended in up to three
# rounds (eco_v2_mend.tcl), each routing a few nets again with every other net held. With
# V2_ROUTE_RESUME=mend in its environment the stage starts again from eco_6_route.odb and the
# route's markers. The filled database is saved as eco_6_routed.odb with its DEF and its extraction
# on the kit update's rules, from which the timing stage (eco_v2_timing.tcl) writes the final views.

set resume_mend [expr {[info exists ::env(V2_ROUTE_RESUME)] && $::env(V2_ROUTE_RESUME) eq "mend"}]
set stage_input $::env(BUILD_DIR)/[expr {$resume_mend ? "eco_6_route.odb" : "eco_5_repair.odb"}]
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco_v2_shapes.tcl
source flow/lib/eco_v2_procs.tcl
source flow/lib/eco_v2_mend.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set route_dir $build_dir/route
file mkdir $route_dir
puts "eco_v2_route: start database $stage_input, output in $build_dir"

# Take the kit update's RC and extraction rules
set kit_update_dir $::env(KIT_UPDATE_DIR)
foreach file {setRC.tcl rcx_patterns.rules} {
    if {![file exists $kit_update_dir/$file]} {
        error "eco_v2_route: the kit update's $file is missing from $kit_update_dir"
    }
}
source $kit_update_dir/setRC.tcl

# Read the nets to route
set handle [open $report_dir/eco_v2_route_nets.txt]
set route_names [lsort -unique [split [string trim [read $handle]] \n]]
close $handle
set route_nets [dict create]
set problems {}
foreach name $route_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "$name is not in the database"
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend problems "$name is a supply or special net"
    } elseif {$resume_mend} {
    } elseif {[$net getWire] ne "NULL"} {
        lappend problems "$name still has wires"
    } elseif {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend problems "$name has no global route guides"
    }
    dict set route_nets $name $net
}

# Check that every other net kept its wires
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $route_nets [$net getName]]} continue
    incr held
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend problems "[$net getName] is not listed but has no wires"
    }
}
foreach problem [lrange $problems 0 19] {
    puts "eco_v2_route: $problem"
}
if {[llength $problems]} {
    error "eco_v2_route: [llength $problems] problems with the route list $report_dir/eco_v2_route_nets.txt"
}
puts "eco_v2_route: [dict size $route_nets] nets to route, $held nets held"

# Check the placement before the route
check_placement -verbose -report_file_name $report_dir/eco_v2_route_placement_before.rpt

# Write the start DEF, the route list and its guides for a scratch session in a folder of its own
proc write_scratch_start {pass_dir nets} {
    file mkdir $pass_dir
    write_def $pass_dir/start.def
    set handle [open $pass_dir/route_nets.txt w]
    puts $handle [join [dict keys $nets] \n]
    close $handle
    set handle [open $pass_dir/route_nets.guide w]
    dict for {name net} $nets {
        puts $handle "$name\n("
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $handle ")"
    }
    close $handle
}

# Run one step of the scratch route, which starts from the start DEF of its folder each time
# The scratch sessions run on twelve threads, as the released route does, since nothing runs
# beside a route; the count is fixed, so that a run repeats.
set scratch_threads 12
proc scratch_step {pass_dir step end_iteration} {
    global scratch_threads
    exec env ROUTE_DIR=$pass_dir ROUTE_STEP=$step ROUTE_THREADS=$scratch_threads ROUTE_END_ITER=$end_iteration \
        /usr/bin/time -f "%e %M" -o $pass_dir/${step}_time.txt \
        openroad -no_init -exit -threads $scratch_threads flow/lib/eco_v2_route_scratch.tcl \
        |& tee $pass_dir/${step}.log >@ stdout
    set handle [open $pass_dir/${step}_time.txt]
    set figures [lindex [split [string trim [read $handle]] \n] end]
    close $handle
    return $figures
}

# Check the pin access and route the given nets with every other net held
# Returns the route's seconds, peak memory in kB and violations.
proc scratch_pass {pass_dir nets end_iteration} {
    scratch_step $pass_dir access $end_iteration
    lassign [scratch_step $pass_dir route $end_iteration] seconds peak_kb
    set handle [open $pass_dir/route_result.txt]
    set result [dict create {*}[read $handle]]
    close $handle
    puts [format "eco_v2_route: scratch route of %d nets in %s took %.0f s, peak %.1f GB, %d violations" \
        [dict size $nets] $pass_dir $seconds [expr {$peak_kb / 1048576.0}] [dict get $result violations]]
    return [list $seconds $peak_kb [dict get $result violations]]
}

# Return a layer rule of this database for one of the routed database's
proc rule_of {rule} {
    global block tech
    set layer [$tech findLayer [[$rule getLayer] getName]]
    set ndr [$rule getNonDefaultRule]
    set target [expr {$ndr eq "NULL" ? "NULL" : [$block findNonDefaultRule [$ndr getName]]}]
    if {$target eq "NULL"} {
        error "eco_v2_route: a routed wire names a layer rule that the database lacks"
    }
    return [$target getLayerRule $layer]
}

# Copy one net's wire, opcode for opcode, from the routed database into this one
# Junctions refer to the shape ids of the wire being written, so each source id is mapped to its
# copy's. A patch's offsets are read from the wire's data, since the decoder cannot return them.
proc copy_wire {source_net net} {
    global block tech
    set source [$source_net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$decoder getJunctionId]
        set rule {}
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set type [$decoder getWireType]
            set layer [$tech findLayer [[$decoder getLayer] getName]]
            if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                $decoder next
                set rule [list [rule_of [$decoder getRule]]]
            }
        }
        if {$opcode == $odb::dbWireDecoder_PATH} {
            $encoder newPath $layer $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
            $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] $layer $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_VWIRE} {
            $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] $layer $type {*}$rule
        } elseif {$opcode == $odb::dbWireDecoder_POINT} {
            dict set ids $id [$encoder addPoint {*}[$decoder getPoint]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            dict set ids $id [$encoder addPoint {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set ids $id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$block findVia [[$decoder getVia] getName]]
            if {$via eq "NULL"} {
                set via [odb::dbVia_copy $block [$decoder getVia]]
            }
            dict set ids $id [$encoder addVia $via]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            $encoder addRect {*}[lmap offset {0 1 2 3} { $source getData [expr {$id + $offset}] }]
        } else {
            error "eco_v2_route: [$net getName] holds wire opcode $opcode, which the copy does not take"
        }
    }
    $encoder end
}

# Join a scratch route's wiring of the given nets into the database
proc join_wiring {pass_dir nets} {
    global tech_lef
    # Cut the routed nets' wiring out of the scratch DEF
    exec python3 flow/lib/eco_v2_nets.py cut --routed-def $pass_dir/routed.def --nets $pass_dir/route_nets.txt \
        --out $pass_dir/routed_nets.def >@ stdout 2>@ stderr

    # Read the routed wiring into a database of its own
    set routed_db [odb::dbDatabase_create]
    odb::read_lef $routed_db $tech_lef
    odb::read_def [$routed_db getTech] $pass_dir/routed_nets.def
    set routed_block [[$routed_db getChip] getBlock]
    foreach name [dict keys $nets] {
        set net [dict get $nets $name]
        if {[$net getWire] ne "NULL"} {
            error "eco_v2_route: $name already has wires where $pass_dir's route is to be joined"
        }
        set source_net [$routed_block findNet $name]
        if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} continue
        copy_wire $source_net $net
    }
    odb::dbDatabase_destroy $routed_db
    puts "eco_v2_route: routed wiring of $pass_dir joined into the database"
}

# Route the changed nets with every other net held, and join their wiring
# The route ends after 20 iterations: run r30's route reached its last marker at iteration 7 and
# kept it to iteration 35, and r28's its last three at iteration 8. What it leaves goes to the
# mend, so the routed database is saved with its markers.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
set route_end_iteration 20
set passes {}
if {!$resume_mend} {
    write_scratch_start $route_dir $route_nets
    lassign [scratch_pass $route_dir $route_nets $route_end_iteration] route_seconds route_peak_kb violations
    join_wiring $route_dir $route_nets
    write_db $build_dir/eco_6_route.odb
    set handle [open $route_dir/route_figures.txt w]
    puts $handle "seconds $route_seconds peak_kb $route_peak_kb violations $violations"
    close $handle
} else {
    set handle [open $route_dir/route_figures.txt]
    set figures [dict create {*}[read $handle]]
    close $handle
    lassign [list [dict get $figures seconds] [dict get $figures peak_kb] [dict get $figures violations]] route_seconds route_peak_kb violations
    puts "eco_v2_route: resumed from $stage_input, whose route left $violations violations"
}
lappend passes [list $route_dir $route_nets $route_seconds $route_peak_kb $violations]

# Mend the markers left, in up to three rounds
set mends {}
set previous_dir $route_dir
for {set round 1} {$violations && $round <= 3} {incr round} {
    set mend_dir $build_dir/mend_$round
    file delete -force $mend_dir
    file mkdir $mend_dir
    set mend_nets [plan_mend $previous_dir/route_drc.rpt $route_nets $mend_dir/moved_cells.txt]
    write_scratch_start $mend_dir $mend_nets
    lassign [scratch_pass $mend_dir $mend_nets $route_end_iteration] seconds peak_kb violations
    join_wiring $mend_dir $mend_nets
    lappend passes [list $mend_dir $mend_nets $seconds $peak_kb $violations]
    lappend mends --mend $mend_dir/routed.def $mend_dir/route_nets.txt
    set previous_dir $mend_dir
}
if {$violations} {
    error "eco_v2_route: [llength $passes] passes left $violations violations, listed in $previous_dir/route_drc.rpt"
}

# Fill the new cells' gaps and tie the new cells to the supplies
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix eco_v2_FILLER_ $fillers
puts "eco_v2_route: [expr {[llength [$block getInsts]] - $before_fill}] fillers placed"
global_connect
check_placement -verbose -report_file_name $report_dir/eco_v2_route_placement.rpt

# Write the routed database and its DEF
# Extraction drops the router's patches, so these are written first and extracted elsewhere.
write_db $build_dir/eco_6_routed.odb
write_def $build_dir/eco_6_routed.def

# Compare every held net's routing with the start, byte for byte in the DEF
# A net routed again by a mend round carries that round's wiring.
set failed [catch {exec python3 flow/lib/eco_v2_nets.py compare --start-def $route_dir/start.def --final-def $build_dir/eco_6_routed.def \
    --nets $route_dir/route_nets.txt --routed-def $route_dir/routed.def {*}$mends --report $report_dir/eco_v2_route_nets_compare.rpt} comparison]
puts $comparison
regexp {(\d+) changed;} $comparison -> held_changed
if {$failed || ![info exists held_changed]} {
    error "eco_v2_route: the held or routed nets differ from the start or the scratch route, listed in $report_dir/eco_v2_route_nets_compare.rpt"
}

# Check antennas on the joined wiring
check_antennas -report_file $report_dir/eco_v2_route_antennas.rpt

# Extract the result with the kit update's rules in a session of its own and time it
exec env EXTRACT_DB=$build_dir/eco_6_routed.odb EXTRACT_SPEF=$build_dir/eco_6_routed.spef KIT_UPDATE_DIR=$kit_update_dir \
    openroad -no_init -exit flow/lib/kit_update_extract.tcl >@ stdout 2>@ stderr
annotate_with_constraints $build_dir/eco_6_routed.spef
report_stage eco_v2_routed
foreach corner $corners {
    puts [format "eco_v2_route: %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Summarize the route and its mend rounds
set lines {}
foreach pass $passes {
    lassign $pass pass_dir nets seconds peak_kb pass_violations
    set moved {}
    if {[file exists $pass_dir/moved_cells.txt]} {
        set handle [open $pass_dir/moved_cells.txt]
        set moved [split [string trim [read $handle]] \n]
        close $handle
    }
    lappend lines [format "%s: %d nets routed in %.0f s at a peak of %.1f GB, %d violations left%s" [file tail $pass_dir] \
        [dict size $nets] $seconds [expr {$peak_kb / 1048576.0}] $pass_violations \
        [expr {[file tail $pass_dir] eq "route" ? "" : ", [llength $moved] gates moved ([join $moved {, }])"}]]
}
lappend lines "$held_changed held nets changed"
set handle [open $report_dir/eco_v2_route.rpt w]
puts $handle [join $lines \n]
close $handle
foreach line $lines { puts "eco_v2_route: $line" }

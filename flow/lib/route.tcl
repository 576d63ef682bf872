# Detailed routing

set stage_input $::env(BUILD_DIR)/6_groute.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }

# Route with twelve threads
# Detailed routing is most of the run, so this stage alone takes twelve of the machine's fifteen
# cores, pinned so that it repeats exactly. r19 routed with eight in 2 h 8 min, 7.4 of them busy
# in the first iteration; the router's memory (27 GB peak) grew with the routed area, not with
# the threads.
set_thread_count 12

# Route in detail along the global guides
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M5-[lindex $signal_layers 1]
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold voltage needs fillers of its own implant, so every flavour is offered.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Keep a routed database with markers, so that the GDS and the whole sign-off run still report
# The marker count is written beside the router's list; the routing check of sign-off judges it.
write_db $build_dir/7_route.odb
set count_file [open $report_dir/7_route_drc_count.txt w]
puts $count_file $violations
close $count_file
if {$violations} {
    puts "WARNING: detailed route left $violations violations, listed in $report_dir/7_route_drc.rpt"
}

# Clock tree

set stage_input $::env(BUILD_DIR)/4_place.odb
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
foreach sdc $sdc_func { read_constraints $sdc }
set_dont_use $dont_use_cells

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, but the tree is routed on M5 to M7 (M5 has 19).
set_wire_rc -clock -layer M5

# Build and balance the trees
source flow/$design/clock.tcl
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

# Stitch the scan chains again by clock leaf
source flow/lib/scan_restitch.tcl

# Time the ports from the built tree
# The constraints place each port budget at the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
foreach sdc $sdc_func { read_constraints $sdc }
estimate_parasitics -placement
report_stage 5_cts_tree

# Repair design rules on the tree
repair_design_rules

# Repair setup, then hold at both corners
# Setup keeps 30 ps at SS, twice the kit update's guard band, because wire-dominated paths lose
# up to 23 ps to its capacitance. Hold keeps 15 ps, for extraction and for flat timing at the top.
# The kit's hold buffers (HB*xp67), barred with the other weak cells, are freed for hold repair
# alone, because they give the most delay for their area.
repair_timing -setup -setup_margin 30 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Route the trunk and the upper tree at double spacing
# Only nets that fan out to other tree buffers take the rule. Leaf nets, the gates' own trees and
# the delay cells' short nets keep the default rule, so that they can drop to the lower layers.
# The width stays single: M4 to M7 are rectangle-only, and a double-width wire ending on a via
# of single-width enclosure left 1,341 Rect Only markers on these nets after two router
# iterations (r13), which the router could not clear in r11.
create_ndr -name clock_double -spacing {*2} -width {*1}
set upper 0
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_buffer} continue
    if {[buffered_root $net] eq ""} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $clock_buffer} {
            assign_ndr -ndr clock_double -net [$net getName]
            incr upper
            break
        }
    }
}
puts "clock_double rule on $upper upper tree nets"

global_connect
estimate_parasitics -placement
write_db $build_dir/5_cts.odb
report_stage 5_cts

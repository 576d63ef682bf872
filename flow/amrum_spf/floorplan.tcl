# Amrum-SPF macros and pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Snap a position to the placement sites, rounding towards the core origin
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Find the table and fragment macros by instance pattern, in index order
set tables {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_names} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_lane\[(\d+)\]\.u_ram\..*u_macro$} $name -> lane]} {
        lappend tables [list $lane $inst]
    } elseif {[regexp {^u_verify\[(\d+)\]\.u_ram\..*u_macro$} $name -> bank]} {
        lappend banks [list $bank $inst]
    } else {
        error "macro [$inst getName] ($master) has no place in the floorplan"
    }
}
set tables [lmap entry [lsort -integer -index 0 $tables] {lindex $entry 1}]
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $tables] != 8 || [llength $banks] != 2} {
    error "expected 8 table and 2 fragment macros, found [llength $tables] and [llength $banks]"
}

# Place the table row along the north edge, centred
# Pins sit on the west side of an unmirrored macro. Even lanes are mirrored, so each pair faces across its channel.
set table_master [[lindex $tables 0] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set pair_width [expr {2 * $table_width + $table_channel}]
set row_width [expr {4 * $pair_width + 3 * $table_back_gap}]
set row_x [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}]
set row_y [snap [expr {$core_uy - $table_height}] $core_ly $row_height]
foreach inst $tables {
    set lane [lsearch $tables $inst]
    set x [expr {$row_x + ($lane / 2) * ($pair_width + $table_back_gap)}]
    if {$lane % 2} {
        set x [expr {$x + $table_width + $table_channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $core_lx $site_width] $row_y] -orientation $orientation
}

# Place the fragment banks facing across the verify channel in the south-east corner
# The banks end under the east edge of lane 6. A bank under a table channel left its capture
# outputs a 9 um gap to leave by, and global routing overflowed there on M6.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set lane6_ux [ord::dbu_to_microns [[[lindex $tables 6] getBBox] xMax]]
set bank1_x [snap [expr {$lane6_ux - [lindex $macro_halo 0] - $bank_width}] $core_lx $site_width]
set bank0_x [snap [expr {$bank1_x - $bank_channel - $bank_width}] $core_lx $site_width]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank0_x $core_ly] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_x $core_ly] -orientation R0

# Collect ports by interface, with bus bits in index order
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
set stream_ports [ports_matching {in_*}]
set hit_ports [ports_matching {hit_*}]
set register_ports [ports_matching {reg_*}]
set scan_ports [ports_matching {scan_*}]

# Put the core clock at the centre of the south edge and its reset beside it
set south_width [expr {$core_ux - $core_lx}]
set centre [expr {$core_lx + $south_width / 2}]
set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $pin_layer_vertical] getWidth]]
set pin_size [list $pin_width [expr {4 * $pin_width}]]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $centre 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$centre + 2}] 0] -pin_size $pin_size -force_to_die_boundary

# Put the register port west of the centre, its clock and reset on its east end
set register_lx [expr {$core_lx + 0.20 * $south_width}]
set register_ux [expr {$core_lx + 0.44 * $south_width}]
place_pin -pin_name clk_reg -layer $pin_layer_vertical -location [list [expr {$register_ux + 2}] 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name rst_reg_n -layer $pin_layer_vertical -location [list [expr {$register_ux + 4}] 0] -pin_size $pin_size -force_to_die_boundary
set_io_pin_constraint -pin_names $register_ports -region bottom:$register_lx-$register_ux
set_io_pin_constraint -pin_names $register_ports -group -order

# Put scan east of the core clock
set scan_lx [expr {$centre + 6}]
set scan_ux [expr {$centre + 26}]
set_io_pin_constraint -pin_names $scan_ports -region bottom:$scan_lx-$scan_ux

# Put the stream on the west edge and the hits on the east edge beside the fragment banks
set_io_pin_constraint -pin_names $stream_ports -region left:*
set_io_pin_constraint -pin_names $stream_ports -group -order
set hit_uy [expr {$core_ly + [ord::dbu_to_microns [$bank_master getHeight]] + 10}]
set_io_pin_constraint -pin_names $hit_ports -region right:$core_ly-$hit_uy
set_io_pin_constraint -pin_names $hit_ports -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

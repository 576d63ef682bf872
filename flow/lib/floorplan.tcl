# Floorplan

set stage_input $::env(BUILD_DIR)/1_synth.v
source flow/lib/load.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
foreach sdc $sdc_func { read_constraints $sdc }

# Sum cell and macro area, counting each flop at the size of its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the die at the aspect ratio around a core at the target utilization
# The die height solves (aspect * H - 2 m) (H - 2 m) = core area for the margin m. The core height
# is then rounded up to whole rows and the die follows it exactly, so the die keeps the ratio
# and the core's width is cut down to whole sites, which leaves the east margin up to a site wider.
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set margin_sum [expr {2 * $core_margin * (1 + $core_aspect)}]
set die_height [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $core_aspect * (4 * $core_margin ** 2 - $core_area))) / (2 * $core_aspect)}]
set core_height [expr {max($die_height - 2 * $core_margin, $core_min_height)}]
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {round($die_height * $core_aspect * 1000) / 1000.0}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width + 1e-9) * $site_width}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Create the die, rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins
source flow/$design/floorplan.tcl
check_macros

# Cut rows around the macros and insert taps
# Row pieces narrower than row_min_width are dropped, because tapcell leaves them without a tap.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $build_dir/2_floorplan.odb
report_stage 2_floorplan

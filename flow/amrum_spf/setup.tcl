# Amrum-SPF flow settings

set design amrum_spf
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set thread_count 4

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set macro_names {fakeram7_256x256 fakeram_256x128}

# Collect libraries by threshold voltage
# The first threshold voltage gives the flops, ties and clock buffers.
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs $platform_dir/lef/$name.lef
    lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}
foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach tag $vt_tags {
        set dir $platform_dir/lib/NLDM
        lappend cell_libs($corner) \
            $dir/asap7sc7p5t_AO_${tag}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_INVBUF_${tag}VT_${corner}_nldm_220122.lib.gz \
            $dir/asap7sc7p5t_OA_${tag}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SIMPLE_${tag}VT_${corner}_nldm_211120.lib.gz \
            $dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
    }
}

# Constraints
set sdc_func {constraints/amrum_spf.func.sdc constraints/amrum_spf.crossings.sdc}
set sdc_scan_shift {constraints/amrum_spf.scan_shift.sdc constraints/amrum_spf.crossings.sdc}

# Synthesis
# Flops without a scan twin are barred, so that every flop maps to DFFHQNx* and can be swapped for SDFHx*.
set synth_corner SS
set synth_period_ps 909
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFLQNx* DHLx* DLLx*
}

# Bar the cells that the kit update bans
# The update was announced before the first closure, so synthesis, every repair, the tree and hold
# fixing leave them out, and the frozen database holds none.
source flow/lib/kit_update_cells.tcl
set banned_cells [kit_update_banned_cells $cell_libs(TT)]
lappend dont_use_cells {*}$banned_cells
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Floorplan
set core_utilization 0.52
set core_aspect 2.0
set core_margin 2.16
set core_min_height 172.0
set table_channel 17.0
set table_back_gap 1.08
set bank_channel 12.0
set macro_halo {1.08 1.08}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M1 M7}

# Power grid
set pdn_script flow/$design/pdn.tcl
set power_net VDD
set ground_net VSS

# Placement
set scan_swap_script flow/lib/scan_swap.tcl
set scan_stitch_script flow/lib/scan_stitch.tcl
set place_density 0.62
set place_pad_left 0
set place_pad_right 0
set timing_corner SS
set corners {SS FF}

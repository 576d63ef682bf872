# Timing model of one corner

source flow/amrum_spf/setup.tcl
set corner $::env(HANDOFF_CORNER)
set model_file $::env(HANDOFF_OUT)
if {![info exists cell_libs($corner)]} {
    error "corner $corner is not one of [array names cell_libs]"
}

# Load this corner's views alone
# With several corners loaded, a fast view takes the slow corner's clock-to-output and hides
# hold misses at the top.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# Annotate the extraction ahead of the constraints
# The port delays then refer to the registers' mean clock arrival on extracted parasitics.
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints without a driving cell
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

# Read the published insertion delay back from the model
# write_timing_model gives each clock pin its earliest and latest register arrival as
# min_clock_tree_path and max_clock_tree_path arcs, without the timing derate.
set channel [open $model_file]
set model [read $channel]
close $channel
foreach clock {clk_core clk_reg} {
    set start [string first "pin(\"$clock\")" $model]
    if {$start < 0} {
        error "$model_file has no pin $clock"
    }
    set end [string first "pin(" $model [expr {$start + 1}]]
    set body [string range $model $start $end]
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string cat "timing_type : $type;" {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $body -> value]} {
            error "$model_file gives $clock no $type arc, so it publishes no insertion delay"
        }
        set insertion($type) $value
    }
    puts [format "handoff: %s insertion delay at %s, rising edge: %.1f ps earliest, %.1f ps latest" \
        $clock $corner $insertion(min_clock_tree_path) $insertion(max_clock_tree_path)]
}
puts "handoff: wrote $model_file"

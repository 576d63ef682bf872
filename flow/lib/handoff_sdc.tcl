# Constraints of one mode

source flow/amrum_spf/setup.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_OUT)
if {![info exists sdc_$mode]} {
    error "mode $mode has no constraints in the block's settings"
}

# Load the flow's timing corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_DATABASE)

# Annotate the extraction ahead of the constraints
# The port delays then refer to the register nearest the mean clock arrival on extracted parasitics.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Read the mode's constraints
set ::clock_tree_built 1
foreach sdc [set sdc_$mode] {
    read_sdc $sdc
}

# Write them as plain commands
# The written file names that register's clock pin and needs no script of the sign-off tool.
write_sdc -no_timestamp $sdc_file
puts "handoff: wrote $sdc_file from [join [set sdc_$mode] {, }]"

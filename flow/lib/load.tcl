# Libraries and design database

source flow/amrum_spf/setup.tcl
set_thread_count $thread_count
file mkdir $report_dir

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Silence the kit's known Liberty warnings
# The fast libraries lack a few arcs of the slow ones, and the fakeram views are read once for each corner.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# Read Liberty for the slow and fast corners
# The fakerams have one typical view, which serves both corners under its own derate.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# Open the previous stage
if {[file extension $stage_input] eq ".v"} {
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}
source $platform_dir/setRC.tcl

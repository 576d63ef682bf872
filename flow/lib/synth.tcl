# Synthesis

yosys -import
source flow/amrum_spf/setup.tcl
file mkdir $build_dir/lib $report_dir

# Unpack Liberty for the mapping corner
set libs {}
foreach path $cell_libs($synth_corner) {
    set name [file rootname [file tail $path]]
    if {[file extension $path] eq ".gz"} {
        exec gzip -dc $path > $build_dir/lib/$name
        lappend libs $build_dir/lib/$name
    } else {
        lappend libs $path
    }
}
set liberty_args {}
set dont_use_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
set area_args $liberty_args
foreach lib $macro_libs { lappend area_args -liberty $lib }
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }

# Read cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Read the design
# Infer no memories from unpacked arrays, because Yosys widens their words into rows, and flops named after a row would mean other bits of the array.
set rtl_files $::env(RTL_FILES)
read_slang --keep-hierarchy --no-implicit-memories --top $design {*}$rtl_files
hierarchy -check -top $design

# Drop the immediate assertions, which are for simulation only
delete {t:$check} {t:$print}

# Elaborate and optimize by module
synth -top $design -run :fine
setattr -set keep 1 t:ICG*
opt -purge

# Lower to gates and name flops after their outputs
synth -top $design -run fine:check -noabc
splitnets
renames -wire {t:$_*DFF*}

# Map flops and logic
dfflibmap {*}$liberty_args {*}$dont_use_args
opt_clean
set constr $build_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $synth_period_ps -constr $constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer port feedthroughs
setundef -zero
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Report cells by module
tee -o $report_dir/synth_stat.txt stat -top $design {*}$area_args

# Flatten without merging registers across lanes
flatten
opt_clean -purge
check -assert
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
tee -o $report_dir/synth_stat_flat.txt stat {*}$area_args

# Report the share of each threshold voltage
set counts [dict create L 0 R 0 SL 0]
set handle [open $report_dir/synth_stat_flat.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count tag]} {
        dict incr counts $tag $count
    }
}
close $handle
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/synth_vt.txt w]
dict for {tag count} $counts {
    puts $handle [format "%-3s %7d cells %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
close $handle
puts [exec cat $report_dir/synth_vt.txt]

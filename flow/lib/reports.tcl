# Stage reports

proc report_stage {name} {
    global report_dir timing_corner
    set path $report_dir/$name.rpt
    file delete $path
    foreach command [list \
        report_design_area \
        [list report_tns -digits 1] \
        [list report_wns -digits 1] \
        [list report_worst_slack -min -digits 1] \
        [list report_checks -path_delay max -group_path_count 10 -format end -corner $timing_corner] \
        [list report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 -corner $timing_corner] \
        [list report_check_types -max_slew -max_capacitance -max_fanout -violators] \
    ] {
        tee -quiet -append -file $path $command
    }
    puts "Reports in $path"
}

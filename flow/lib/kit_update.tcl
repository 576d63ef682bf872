# Kit update files

source flow/amrum_spf/setup.tcl

set output_dir $build_dir/kit_update
file mkdir $output_dir
set capacitance_scale {M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06}
puts "kit_update: capacitance scaled by $capacitance_scale, resistance kept"

# Read and write whole files
proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    puts "kit_update: wrote $path"
}

# Scale the estimate's capacitance
# The layerless signal value takes the M1 to M4 factor, because most signal wire lies on M2 to
# M4 (70% on r15), and the clock value takes the M5 to M7 factor, because the tree is routed there.
set lines {}
set scaled_layers {}
foreach line [split [read_file $platform_dir/setRC.tcl] \n] {
    if {[regexp {^(set_layer_rc -layer (M\d+) .*-capacitance )(\S+)(.*)$} $line -> head layer value tail]
            && [dict exists $capacitance_scale $layer]} {
        set new_value [format %.6g [expr {$value * [dict get $capacitance_scale $layer]}]]
        set line $head$new_value$tail
        puts "kit_update: setRC.tcl $layer capacitance $value -> $new_value"
        lappend scaled_layers $layer
    } elseif {[regexp {^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$} $line -> head kind value tail]} {
        set layer [expr {$kind eq "signal" ? "M4" : "M5"}]
        set new_value [format %.6g [expr {$value * [dict get $capacitance_scale $layer]}]]
        set line $head$new_value$tail
        puts "kit_update: setRC.tcl $kind wire capacitance $value -> $new_value"
        lappend scaled_layers $kind
    }
    lappend lines $line
}
set missing {}
foreach name [concat [dict keys $capacitance_scale] signal clock] {
    if {$name ni $scaled_layers} { lappend missing $name }
}
if {[llength $missing]} {
    error "setRC.tcl sets no capacitance for $missing"
}
write_file $output_dir/setRC.tcl [join $lines \n]

# Scale the extraction rules
# Each table row gives, for a wire on the table's metal, the spacing to its neighbour, the
# coupling to that neighbour, the capacitance to the layers above and below (their wires or
# planes, as the table names them), and the resistance. Both capacitances of a row belong to the
# wire on the table's metal, so they take that metal's factor, also where the other plate is on
# another layer. Resistance, and the RESOVER tables, which hold only spacings and resistance,
# are copied unchanged.
set lines {}
set factor 1
set in_table 0
set scaled [dict create]
set old_total [dict create]
set new_total [dict create]
foreach line [split [read_file $platform_dir/rcx_patterns.rules] \n] {
    if {[regexp {^Metal (\d+) (\w+)} $line -> level kind]} {
        set layer M$level
        set factor 1
        if {$kind ne "RESOVER" && [dict exists $capacitance_scale $layer]} {
            set factor [dict get $capacitance_scale $layer]
        }
    } elseif {[string match "DIST count*" $line]} {
        set in_table 1
    } elseif {$line eq "END DIST"} {
        set in_table 0
    } elseif {$in_table && $factor != 1} {
        if {[llength $line] != 4} {
            error "rcx_patterns.rules: unexpected table row '$line' on $layer"
        }
        lassign $line spacing coupling ground resistance
        if {![dict exists $old_total $layer]} {
            dict set old_total $layer 0
            dict set new_total $layer 0
        }
        dict set old_total $layer [expr {[dict get $old_total $layer] + $coupling + $ground}]
        set coupling [format %.6g [expr {$coupling * $factor}]]
        set ground [format %.6g [expr {$ground * $factor}]]
        dict set new_total $layer [expr {[dict get $new_total $layer] + $coupling + $ground}]
        set line "$spacing $coupling $ground $resistance"
        dict incr scaled $layer
    }
    lappend lines $line
}
foreach layer [dict keys $capacitance_scale] {
    if {![dict exists $scaled $layer]} {
        error "rcx_patterns.rules holds no capacitance table for $layer"
    }
    puts [format "kit_update: rcx_patterns.rules %s %d rule rows scaled by %s, capacitance summed over the rows %.6g -> %.6g" \
        $layer [dict get $scaled $layer] [dict get $capacitance_scale $layer] [dict get $old_total $layer] [dict get $new_total $layer]]
}
write_file $output_dir/rcx_patterns.rules [join $lines \n]

# List the banned cells
if {![llength $banned_cells]} {
    error "no banned cell found in the TT Liberty files"
}
write_file $output_dir/banned_cells.txt [join $banned_cells \n]\n
puts "kit_update: [llength $banned_cells] banned cells"
foreach cell $banned_cells {
    puts "kit_update:   $cell"
}

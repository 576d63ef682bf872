# Abstract of the block

source flow/amrum_spf/setup.tcl
set lef_file $::env(HANDOFF_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(HANDOFF_DATABASE)

# Write the abstract
# Every layer that the block uses is obstructed over the whole block, since M8 and M9 carry the
# grid and the signal layers are full. The grid's M9 straps are the supply pins.
write_abstract_lef -bloat_occupied_layers $lef_file

# Count the pins and obstructions by layer
# Walk the lines, because a regular expression with a back-reference over the whole abstract
# ran for more than half an hour.
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set section ""
set signal_pins 0
set supply_pins {}
set obstructed {}
set pins_by_layer {}
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set section $name
        set use SIGNAL
        set layers {}
        set shapes 0
    } elseif {$line eq "  OBS"} {
        set section OBS
    } elseif {$section eq "OBS" && [regexp {^\s+LAYER (\w+)} $line -> layer]} {
        lappend obstructed $layer
    } elseif {$section eq "OBS" && $line eq "  END"} {
        set section ""
    } elseif {$section ne "" && $line eq "  END $section"} {
        set layers [join [lsort -unique $layers] /]
        if {$use in {POWER GROUND}} {
            lappend supply_pins $section
            puts "handoff: supply pin $section ($use) on $layers, $shapes shapes"
        } else {
            incr signal_pins
            dict incr pins_by_layer $layers
        }
        set section ""
    } elseif {$section ne ""} {
        regexp {^\s+USE (\w+)} $line -> use
        if {[regexp {^\s+LAYER (\w+)} $line -> layer]} {
            lappend layers $layer
        }
        if {[regexp {^\s+RECT } $line]} {
            incr shapes
        }
    }
}
dict for {layers count} $pins_by_layer {
    puts "handoff: $count signal pins on $layers"
}
puts "handoff: obstructions on [join $obstructed {, }]"

# Stop when a supply net has no pin
foreach net [list $power_net $ground_net] {
    if {$net ni $supply_pins} {
        error "$lef_file has no pin for $net"
    }
}
puts "handoff: wrote $lef_file, $signal_pins signal pins"

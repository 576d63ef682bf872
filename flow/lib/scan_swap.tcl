# Scan flop swap

# Replace every DFFHQNx* by the SDFHx* of the same drive and threshold voltage. SE goes to
# scan_en and SI to the flop's own QN, so the function is unchanged until the chains are
# stitched. The flops of the two reset synchronizers stay off the chains, since scan_mode
# bypasses them and no chain may end on a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives no net" }

# Find flops without a scan twin
set reset_sync_pattern {^u_(core|in|hit|reg)_reset_sync\.}
set swapped 0
set kept 0
set unknown {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master_name]} { continue }
    if {[regexp $reset_sync_pattern [$inst getName]]} {
        incr kept
    } elseif {![regexp {^DFFHQNx\d_} $master_name]} {
        lappend unknown "[$inst getName] ($master_name)"
    }
}
if {$unknown ne {}} {
    error "flops without a scan twin: [lrange $unknown 0 9]"
}
if {$kept != 4} {
    error "found $kept reset synchronizer flops instead of 4"
}

# Swap each flop
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} { continue }
    if {[regexp $reset_sync_pattern [$inst getName]]} { continue }
    set master [$db findMaster SDFHx${drive}_$flavour]
    if {$master eq "NULL"} { error "no SDFHx${drive}_$flavour" }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D CLK QN VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $pin [$iterm getNet] }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block ${name}_unused_qn]
        [$scan findITerm QN] connect [dict get $nets QN]
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept reset synchronizer flops kept"

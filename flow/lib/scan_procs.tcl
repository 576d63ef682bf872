# Scan tracing helpers

# Return the clock port behind a clock pin, through clock gates and buffers
proc root_clock {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Return 1 when a flop's D input comes from a flop of another clock within a few gates
proc crosses_domain {inst clock} {
    set frontier [list [$inst findITerm D]]
    set seen {}
    for {set depth 0} {$depth < 6 && $frontier ne {}} {incr depth} {
        set next {}
        foreach input $frontier {
            set net [$input getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
            dict set seen [$net getName] 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} { continue }
                set source [$driver getInst]
                set master_name [[$source getMaster] getName]
                if {[regexp {^(DFF|SDF)} $master_name]} {
                    if {[root_clock [$source findITerm CLK]] ne $clock} { return 1 }
                } else {
                    foreach iterm [$source getITerms] {
                        if {[$iterm isInputSignal]} { lappend next $iterm }
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

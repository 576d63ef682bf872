# Cells banned by the kit update

# Return the cells of the given Liberty files that the kit update bans
# The update names buffers and inverters at drive 1 in every threshold voltage, and the SLVT
# XOR2 and XNOR2 at every drive. Cells below drive 1 (xp33, xp5 and xp67, the HB delay cells
# among them), adders and the SRAM flavour stay allowed.
proc kit_update_banned_cells {libraries} {
    set banned {}
    foreach path $libraries {
        if {[file extension $path] eq ".gz"} {
            set text [exec gzip -dc $path]
        } else {
            set handle [open $path]
            set text [read $handle]
            close $handle
        }
        foreach {match name} [regexp -all -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text] {
            if {[regexp {^(BUF|INV)x1_ASAP7_75t_(R|L|SL)$} $name]
                    || [regexp {^X(N)?OR2x\w+_ASAP7_75t_SL$} $name]} {
                lappend banned $name
            }
        }
    }
    return [lsort -unique $banned]
}

# ============================================================================
# spare_cells.tcl
# Spare cell groups and whether their outputs are used
# ============================================================================

# Returns every spare_gNN_* instance of the block with the state open or used.
# A spare is used once an output reaches a pin outside the spares or an input
# of a used spare. The tie cell and any gate that feeds a used spare flop are
# then part of the logic as well.
proc spare_cells {block} {
    set spares [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g[0-9]+_} [$inst getName]]} {
            dict set spares [$inst getName] open
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $spares] {
            if {[dict get $spares $name] eq "used"} continue
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    set other [[$load getInst] getName]
                    if {$other eq $name} continue
                    if {![dict exists $spares $other] || [dict get $spares $other] eq "used"} { incr loads }
                }
                if {$loads} {
                    dict set spares $name used
                    set changed 1
                    break
                }
            }
        }
    }
    return $spares
}

# ============================================================================
# eco_drc.tcl
# Router's own DRC around the changed nets
# ============================================================================

# Run as: DRC_DEF=DEF DRC_NETS=LIST DRC_BOX=FILE DRC_OUT=RPT openroad -exit flow/eco_drc.tcl
# Without DRC_BOX the box is made from the pins of the listed nets in DRC_DEF
# and written beside the report; with it, the given box is checked.

source flow/load.tcl

foreach name {DRC_DEF DRC_NETS DRC_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_drc: \$$name is not set"
    }
}
read_views
read_def $::env(DRC_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

# One box a cluster of nets: each listed net's pins with a margin, and boxes
# that overlap merged, so that spares spread over the die are checked in
# their own neighbourhoods rather than in one box as large as the die. The
# boxes go one a line into drc_box.txt beside the report.
set box_file [file join [file dirname $::env(DRC_OUT)] drc_box.txt]
if {[info exists ::env(DRC_BOX)] && $::env(DRC_BOX) ne ""} {
    set handle [open $::env(DRC_BOX)]
    set boxes [lmap line [split [string trim [read $handle]] "\n"] { string trim $line }]
    close $handle
    foreach box $boxes {
        if {[llength $box] != 4 || [llength [lsearch -all -not -regexp $box {^-?[0-9]+$}]]} {
            error "eco_drc: unreadable box '$box' in $::env(DRC_BOX)"
        }
    }
} else {
    set handle [open $::env(DRC_NETS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle

    # The margin takes in the router's detours and every neighbour that a
    # spacing rule can reach
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco_drc: $name has no wire in $::env(DRC_DEF)"
        }
        set pins [$net getTermBBox]
        lappend boxes [list [expr {[$pins xMin] - $margin}] [expr {[$pins yMin] - $margin}] \
                            [expr {[$pins xMax] + $margin}] [expr {[$pins yMax] + $margin}]]
    }

    # Merge until no two boxes overlap
    set merged 1
    while {$merged} {
        set merged 0
        set kept {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set joined 0
            for {set k 0} {$k < [llength $kept]} {incr k} {
                lassign [lindex $kept $k] a0 b0 a1 b1
                if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
                    lset kept $k [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                       [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} { lappend kept $box }
        }
        set boxes $kept
    }
    set handle [open $box_file w]
    foreach box $boxes { puts $handle $box }
    close $handle
}
if {![llength $boxes]} {
    error "eco_drc: no box to check"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Each box is checked on its own and the reports are joined
file delete -force $::env(DRC_OUT)
set total 0
set joined {}
set k 0
foreach box $boxes {
    set part $::env(DRC_OUT).$k
    file delete -force $part
    drt::check_drc -output_file $part -box $box
    if {![file exists $part]} {
        error "eco_drc: the check wrote no report for box $box"
    }
    set handle [open $part]
    set text [read $handle]
    close $handle
    file delete $part
    set markers [regexp -all -line {^violation type} $text]
    incr total $markers
    append joined $text
    puts "eco_drc: $markers markers in box $box of $::env(DRC_DEF)"
    incr k
}
set handle [open $::env(DRC_OUT) w]
puts -nonewline $handle $joined
close $handle
puts "eco_drc: $total markers in [llength $boxes] boxes of $::env(DRC_DEF)"

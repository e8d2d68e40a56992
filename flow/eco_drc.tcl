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
# Box
# ----------------------------------------------------------------------------

set box_file [file join [file dirname $::env(DRC_OUT)] drc_box.txt]
if {[info exists ::env(DRC_BOX)] && $::env(DRC_BOX) ne ""} {
    set handle [open $::env(DRC_BOX)]
    set box [string trim [read $handle]]
    close $handle
} else {
    set handle [open $::env(DRC_NETS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set box {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "eco_drc: $name has no wire in $::env(DRC_DEF)"
        }
        set pins [$net getTermBBox]
        set corners [list [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]]
        if {$box eq ""} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                          [expr {min([lindex $box 1], [lindex $corners 1])}] \
                          [expr {max([lindex $box 2], [lindex $corners 2])}] \
                          [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }

    # The margin takes in the router's detours and every neighbour that a
    # spacing rule can reach
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                  [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
    set handle [open $box_file w]
    puts $handle $box
    close $handle
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

file delete -force $::env(DRC_OUT)
drt::check_drc -output_file $::env(DRC_OUT) -box $box
if {![file exists $::env(DRC_OUT)]} {
    error "eco_drc: the check wrote no report"
}
set handle [open $::env(DRC_OUT)]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco_drc: $markers markers in box $box of $::env(DRC_DEF)"

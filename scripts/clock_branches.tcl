# ============================================================================
# clock_branches.tcl
# Clock branches of the late registers
# ============================================================================

# Run as: REPORT_DB=ODB REPORT_FILE=TXT [REPORT_SPEF=SPEF] [CORNER=ss|tt|ff]
#         openroad -exit scripts/clock_branches.tcl
# Timed in functional mode. The SPEF defaults to the one beside the database.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

foreach name {REPORT_DB REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_branches: $name is not set"
    }
}
set database $::env(REPORT_DB)
set corner   [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "ss"}]
set spef     [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne "" ? $::env(REPORT_SPEF) : "[file rootname $database].spef"}]
foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "clock_branches: cannot read $file"
    }
}

# A register is late when it arrives after the tolerance of the tree balancing
set late_ps $gate_window_ps

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints constraints/prase_ltm_func.sdc
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Buffers and clock gates by name, with their input and output nets. The tree
# builder's dummy loads, buffers that drive no net and inverters, are left out.
set tree_cells [dict create]
set registers  [dict create]

proc walk {net} {
    global tree_cells registers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [expr {[string match BUF* $master] ? "Y" : "GCLK"}]
            set below  [[$inst findITerm $output] getNet]
            if {$below eq "NULL"} continue
            dict set tree_cells [$inst getName] [list $master [[$iterm getMTerm] getName] $output [$net getName] $below]
            walk $below
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set registers [$inst getName]/CLK [$net getName]
        }
    }
}
walk [[$block findBTerm clk] getNet]

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Buffers and gates from the clock port down to the driver of a net
proc branch {net_name} {
    global block tree_cells
    set cells {}
    set driver [[$block findNet $net_name] getFirstOutput]
    while {$driver ne "NULL"} {
        set name  [[$driver getInst] getName]
        set cells [linsert $cells 0 $name]
        set driver [[$block findNet [lindex [dict get $tree_cells $name] 3]] getFirstOutput]
    }
    return $cells
}

# Routed length of a net by layer, in um
proc layer_lengths {net} {
    global dbu
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                set layer [[$decoder getLayer] getName]
                if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
                dict set lengths $layer [expr {[dict get $lengths $layer]
                    + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
            }
            set previous [list $x $y]
        }
    }
    return $lengths
}

proc layer_text {lengths} {
    set total 0.0
    set parts {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        set total [expr {$total + [dict get $lengths $layer]}]
        if {[dict get $lengths $layer] >= 0.5} {
            lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
        }
    }
    return [format "%6.1f um  %s" $total [join $parts ", "]]
}

proc location {inst_name} {
    global block dbu
    lassign [[$block findInst $inst_name] getLocation] x y
    return [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Arrivals and branches
# ----------------------------------------------------------------------------

set cell_in  [dict create]
set cell_out [dict create]
dict for {name entry} $tree_cells {
    lassign $entry master input output
    dict set cell_in  $name [arrival $name/$input]
    dict set cell_out $name [arrival $name/$output]
}

# Levels, cell delay and wire delay of every register, and the innermost gate
# above it. Wire delay is what is left of the arrival after the cells.
set entries {}
dict for {pin net} $registers {
    set cells [branch $net]
    set cell_delay 0.0
    set gate "none (free tree)"
    foreach name $cells {
        set cell_delay [expr {$cell_delay + [dict get $cell_out $name] - [dict get $cell_in $name]}]
        if {[string match ICG* [lindex [dict get $tree_cells $name] 0]]} { set gate $name }
    }
    set time [arrival $pin]
    lassign [[$block findInst [file dirname $pin]] getLocation] x y
    lappend entries [list $pin $time [llength $cells] $cell_delay [expr {$time - $cell_delay}] $gate $net \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $entries] < 100} {
    error "clock_branches: only [llength $entries] registers found below clk"
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
set late    [lmap entry $entries {expr {[lindex $entry 1] > $mean + $late_ps ? $entry : [continue]}}]
set on_time [lmap entry $entries {expr {[lindex $entry 1] > $mean + $late_ps ? [continue] : $entry}}]

proc mean_of {set index} {
    return [expr {[tcl::mathop::+ {*}[lmap entry $set {lindex $entry $index}]] / [llength $set]}]
}

proc span {set index} {
    set values [lmap entry $set {lindex $entry $index}]
    return [format "%5.1f-%5.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arrival range, usual level count, mean delays and extent of a set of registers
proc summary {label set} {
    set levels [dict create]
    foreach entry $set { dict incr levels [lindex $entry 2] }
    set usual [lindex [lsort -stride 2 -index 1 -integer -decreasing $levels] 0]
    return [format "%-34s %5d  %s  %6.1f  %4d  %6.1f  %5.1f  %s  %s" $label [llength $set] \
        [span $set 1] [mean_of $set 1] $usual [mean_of $set 3] [mean_of $set 4] [span $set 7] [span $set 8]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "Clock branches of [file tail $database], mode func, corner $corner"
puts $report [format "%d registers, mean arrival %.1f ps, %d later than the mean by more than %.1f ps" \
    [llength $entries] $mean [llength $late] $late_ps]
puts $report ""
puts $report "Arrivals are late arrivals with the SDC's derates, in ps. Levels count"
puts $report "the buffers and clock gates from the clock port to the register."
puts $report ""

set groups [dict create]
foreach entry $late { dict lappend groups [lindex $entry 5] $entry }
set groups [lsort -stride 2 -decreasing -command {apply {{a b} {
    expr {[mean_of $a 1] < [mean_of $b 1] ? -1 : 1}
}}} -index 1 $groups]
puts $report [format "%-34s %5s  %-11s  %6s  %4s  %6s  %5s  %-11s  %-11s" \
    "gate" "regs" "arrival" "mean" "lvls" "cells" "wire" "x um" "y um"]
dict for {gate set} $groups {
    puts $report [summary $gate $set]
}
puts $report [summary "every register on time" $on_time]

# Leaf nets of the late registers
puts $report "\nLeaf nets of the late registers"
set leaves [dict create]
foreach entry $late { dict incr leaves [lindex $entry 6] }
foreach net_name [lsort -dictionary [dict keys $leaves]] {
    set net    [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set loads  [llength [lmap pin [dict keys $registers] {expr {[dict get $registers $pin] eq $net_name ? $pin : [continue]}}]]
    puts $report [format "  %-44s %-22s %3d regs, %3d late  %s" $net_name \
        "[[$driver getMaster] getName]" $loads [dict get $leaves $net_name] [layer_text [layer_lengths $net]]]
}

# Branch of the latest register of each group, with the wire each cell drives
dict for {gate set} $groups {
    set latest [lindex [lsort -real -decreasing -index 1 $set] 0]
    puts $report [format "\nBranch of %s (%.1f ps)" [lindex $latest 0] [lindex $latest 1]]
    puts $report [format "  %-40s %-22s %-14s %7s %6s %6s  %s" "cell" "master" "location" "wire" "cell" "slew" "output net"]
    set previous 0.0
    foreach name [branch [lindex $latest 6]] {
        lassign [dict get $tree_cells $name] master input output - below
        set fanout [expr {[llength [$below getITerms]] - 1}]
        puts $report [format "  %-40s %-22s %-14s %7.1f %6.1f %6.1f  %2d loads %s" $name $master [location $name] \
            [expr {[dict get $cell_in $name] - $previous}] \
            [expr {[dict get $cell_out $name] - [dict get $cell_in $name]}] \
            [get_property [get_pins $name/$input] slew_max_rise] $fanout [layer_text [layer_lengths $below]]]
        set previous [dict get $cell_out $name]
    }
}
close $report
puts [exec cat $::env(REPORT_FILE)]

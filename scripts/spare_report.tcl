# ============================================================================
# spare_report.tcl
# Spare cell groups: places, reach, clock leaves and ties
# ============================================================================

# Run as: REPORT_DB=ODB REPORT_SPEF=SPEF REPORT_FILE=TXT
#         openroad -exit scripts/spare_report.tcl
# Lists each group with its grid point, box and cells, gives for each spare
# type the farthest logic cell, and for each group the nearest clock leaf net
# that no clock gate controls, with its arrival at FF from the given
# extraction. It checks that every spare input is on its group's tie net,
# driven by the group's TIELO and routed, that every spare output is open,
# and that each group is complete. The report is written in full, then every fault is named
# and the run fails. Group contents, grid and metric are in flow/spares.tcl.

source flow/settings.tcl
source flow/checks.tcl
source flow/spares.tcl
set_thread_count $threads

foreach name {REPORT_DB REPORT_SPEF REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_report: $name is not set"
    }
}
set database $::env(REPORT_DB)
set spef     $::env(REPORT_SPEF)
foreach input [list $database $spef] {
    if {![file readable $input]} {
        error "spare_report: cannot read $input"
    }
}
file mkdir [file dirname $::env(REPORT_FILE)]

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# One corner is loaded, FF, in the functional mode, as clock_report.tcl
# loads a corner
set corner ff
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners $corner
foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_constraints constraints/prase_ltm_func.sdc

# A SPEF that does not fit the database leaves arrivals unfounded, so every
# message of its reading is a fault
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
    fault "read_spef $spef: $message"
}
foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} { fault "read_spef $spef: [string trim $line]" }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Spares by group number and member, from their names
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> number member]} continue
    if {![dict exists $spare_members $member]} {
        fault "[$inst getName] is no member of a spare group"
        continue
    }
    dict set groups [scan $number %d] $member $inst
}
if {![dict size $groups]} {
    fault "$database holds no spare group"
}

# The grid that flow/eco_spares.tcl placed the groups on
if {[catch {spare_grid_points $block} points]} {
    fault "the spare grid cannot be made again: $points"
    set points {}
}
for {set group 0} {$group < [llength $points]} {incr group} {
    if {![dict exists $groups $group]} { fault [format "group g%02d of the grid is missing" $group] }
}
foreach group [dict keys $groups] {
    if {$group >= [llength $points]} { fault [format "group g%02d is not on the grid" $group] }
}

set report [open $::env(REPORT_FILE) w]
puts $report "Spare cells of [file tail $database], arrivals from [file tail $spef] at $corner"
puts $report [format "Distances are Manhattan between cell centres, limit %.1f um for %s" \
    $spare_limit_um [join $spare_required {, }]]
puts $report [format "Grid: staggered, %.1f um pitch, grid rows %.1f um apart, %d points" \
    $spare_pitch_um $spare_step_um [llength $points]]
puts $report ""
puts $report "Groups"
puts $report ""

set flops      [dict create]
set untouched  0
set spare_count 0
foreach group [lsort -integer [dict keys $groups]] {
    set members [dict get $groups $group]
    set label   [format g%02d $group]

    # Completeness
    foreach {member master} $spare_members {
        if {![dict exists $members $member]} {
            fault "[spare_name $group $member] is missing from group $label"
        } elseif {[[[dict get $members $member] getMaster] getName] ne $master} {
            fault "[spare_name $group $member] is a [[[dict get $members $member] getMaster] getName], not a $master"
        }
    }

    # Grid point and box
    set box {}
    dict for {member inst} $members {
        incr spare_count
        if {![$inst isPlaced]} {
            fault "[$inst getName] is not placed"
            continue
        }
        if {![$inst isDoNotTouch]} { incr untouched }
        set b [$inst getBBox]
        if {$box eq ""} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
                          [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
        }
        if {$member eq "flop"} { dict set flops $group [centre $b] }
    }
    set grid_text "off the grid"
    if {$group < [llength $points]} {
        lassign [lindex $points $group] x y grid_x grid_y kind
        set grid_text "grid point ([um $grid_x], [um $grid_y])"
        if {$kind ne "grid"} { append grid_text ", [expr {$kind eq {moved} ? {moved} : {added}}] to ([um $x], [um $y])" }
    }
    set box_text [expr {$box eq "" ? "no placed cell" : "box ([um [lindex $box 0]], [um [lindex $box 1]]) ([um [lindex $box 2]], [um [lindex $box 3]])"}]
    puts $report "$label  $grid_text  $box_text"
    foreach {member master} $spare_members {
        if {![dict exists $members $member]} continue
        set inst [dict get $members $member]
        lassign [$inst getLocation] x y
        puts $report [format "    %-20s %-22s (%s, %s) %s" [$inst getName] [[$inst getMaster] getName] \
            [um $x] [um $y] [$inst getOrient]]
    }
}
puts $report ""
puts $report [format "%d spare cells in %d groups, %d without dont_touch" $spare_count [dict size $groups] $untouched]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

puts $report ""
puts $report "Farthest logic cell from the nearest spare of each type"
puts $report ""
set logic [spare_logic_cells $block]
foreach type $spare_types {
    set targets {}
    dict for {group members} $groups {
        dict for {member inst} $members {
            if {![regexp "^${type}(_\[0-9\]+)?\$" $member] || ![$inst isPlaced]} continue
            lappend targets [list {*}[centre [$inst getBBox]] [$inst getName]]
        }
    }
    if {![llength $targets]} {
        fault "no placed $type spare"
        continue
    }
    lassign [spare_farthest $logic $targets] distance cell spare
    set binding [expr {$type in $spare_required}]
    puts $report [format "  %-6s %4d spares  %7s um  %-40s nearest %s%s" $type [llength $targets] [um $distance] \
        [lindex $cell 2] [lindex $spare 2] [expr {$binding ? "" : "  (not bound)"}]]
    if {$binding && $distance > $spare_limit_um * $dbu} {
        fault [format "logic cell %s lies %s um from the nearest %s spare, over %.1f um" \
            [lindex $cell 2] [um $distance] $type $spare_limit_um]
    }
}
puts $report [format "  %d logic cells (fill, taps and spares left out)" [llength $logic]]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The tree is walked from the clock port through buffers and inverters and
# stops at each clock gate, so every net it reaches is free of any gate
# upstream. A leaf is such a net with a register clock pin on it.
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                  && ![string match ICG* [$master getName]] && ![$iterm isOutputSignal]}]
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fault "no clock port clk with a net"
    set pending {}
} else {
    set pending [list [$clock_port getNet]]
}
set seen   [dict create]
set leaves {}
set gates  0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[register_clock_pin $iterm]} {
            lappend registers $iterm
        } elseif {[string match ICG* $master]} {
            incr gates
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    if {[llength $registers]} { lappend leaves [list $net $registers] }
}
if {![llength $leaves]} {
    fault "no ungated clock leaf net found below clk"
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc arrival {iterm} {
    set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} { return "" }
    return $value
}

puts $report ""
puts $report "Nearest clock leaf net free of clock gates, from each group's flop"
puts $report [format "  %d leaf nets below clk before any of the %d clock gate pins, arrivals at %s (late, rise)" \
    [llength $leaves] $gates $corner]
puts $report ""
foreach group [lsort -integer [dict keys $flops]] {
    lassign [dict get $flops $group] fx fy
    set best {}
    foreach leaf $leaves {
        lassign $leaf net registers
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
    }
    if {$best eq ""} {
        puts $report [format "  g%02d  no leaf net" $group]
        continue
    }
    lassign $best distance leaf
    lassign $leaf net registers

    # The register clock pin nearest the flop gives the arrival that a spare
    # flop on this net would about see; the spread is the net's own
    set nearest {}
    set times {}
    foreach iterm $registers {
        set time [arrival $iterm]
        if {$time eq ""} {
            fault "clock pin [pin_name $iterm] of leaf net [$net getName] has no arrival at $corner"
            continue
        }
        lappend times $time
        lassign [$iterm getAvgXY] found x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest eq "" || $d < [lindex $nearest 0]} { set nearest [list $d $iterm $time] }
    }
    set driver "port"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [pin_name $iterm] }
    }
    if {$nearest eq ""} {
        puts $report [format "  g%02d  %-36s %7s um  driver %s, no arrival" $group [$net getName] [um $distance] $driver]
        continue
    }
    set times [lsort -real $times]
    puts $report [format "  g%02d  %-36s %7s um  driver %-30s arrival %6.1f ps at %s (%d pins, %.1f to %.1f ps)" \
        $group [$net getName] [um $distance] $driver [lindex $nearest 2] [pin_name [lindex $nearest 1]] \
        [llength $times] [lindex $times 0] [lindex $times end]]
}

# ----------------------------------------------------------------------------
# Ties and outputs
# ----------------------------------------------------------------------------

set tie_pin [lindex $tie_low 1]
set tie_pins 0
dict for {group members} $groups {
    set tie_name [spare_tie_net $group]
    set net [$block findNet $tie_name]
    set label [format g%02d $group]
    if {$net eq "NULL"} {
        fault "tie net $tie_name of group $label is missing"
    } else {
        # Driven by the group's TIELO alone, and reaching only the group
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [pin_name $iterm] }
        }
        if {$drivers ne [list [spare_name $group tielo]/$tie_pin]} {
            fault "tie net $tie_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not [spare_name $group tielo]/$tie_pin alone"
        }
        if {[llength [$net getBTerms]]} {
            fault "tie net $tie_name reaches a port"
        }
        if {[$net getWire] eq "NULL"} {
            fault "tie net $tie_name has no wire"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![string match [format "spare_g%02d_*" $group] [[$iterm getInst] getName]]} {
                fault "tie net $tie_name reaches [pin_name $iterm] outside group $label"
            }
        }
    }

    dict for {member inst} $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set pin   [pin_name $iterm]
            set on    [$iterm getNet]
            if {[$mterm getSigType] in {POWER GROUND}} {
                if {$on eq "NULL"} { fault "supply pin $pin is unconnected" }
                continue
            }
            if {$member eq "tielo"} continue
            if {[$mterm getIoType] eq "INPUT"} {
                if {$on eq "NULL"} {
                    fault "input $pin is unconnected"
                } elseif {$on ne $net} {
                    fault "input $pin is on net [$on getName], not on $tie_name"
                } else {
                    incr tie_pins
                }
            } elseif {$on ne "NULL"} {
                set others [expr {[llength [$on getITerms]] - 1 + [llength [$on getBTerms]]}]
                if {$others} {
                    set names {}
                    foreach other [$on getITerms] {
                        if {$other ne $iterm} { lappend names [pin_name $other] }
                    }
                    fault "output $pin drives net [$on getName] with $others other pin(s): [join [lrange $names 0 2] {, }]"
                }
            }
        }
    }
}

puts $report ""
puts $report "Ties: $tie_pins spare inputs on their group's tie net"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts $report ""
if {[llength $faults]} {
    foreach text $faults { puts $report "FAULT: $text" }
    puts $report "FAIL: [llength $faults] fault(s)"
} else {
    puts $report "PASS: [dict size $groups] groups complete, every spare input tied low in its group, every spare output open"
}
close $report
puts [exec cat $::env(REPORT_FILE)]

if {[llength $faults]} {
    foreach text $faults { puts "spare_report: FAULT: $text" }
    error "spare_report: [llength $faults] fault(s) in the spare cells of $database"
}
puts "spare_report: PASS, [dict size $groups] groups, $spare_count spare cells"

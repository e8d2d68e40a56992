# ============================================================================
# clock_report.tcl
# Clock skew, insertion delay and clock-pin slew
# ============================================================================

# Run as: REPORT_DB=ODB REPORT_DIR=DIR CORNER=ss|ff|tt MODE=func|shift
#         openroad -exit scripts/clock_report.tcl
# One corner is loaded a run, as sign-off times them.

source flow/settings.tcl
source flow/checks.tcl
source [file dirname [info script]]/spare_cells.tcl
set_thread_count $threads

foreach name {REPORT_DB REPORT_DIR CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_report: $name is not set"
    }
}
set database $::env(REPORT_DB)
set corner   $::env(CORNER)
set mode     $::env(MODE)
if {![file readable $database]} {
    error "clock_report: cannot read $database"
}
file mkdir $::env(REPORT_DIR)

# The specification holds clock-pin slew to 60 ps at TT, and the SDC sets no
# clock slew limit. Slew at the other corners is reported against the same
# figure but does not fail.
set slew_limit_ps 60.0
set slew_binding  [expr {$corner eq "tt"}]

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
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
read_constraints constraints/prase_ltm_$mode.sdc

# A routed database is extracted, a placed one estimated
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(REPORT_DIR)/clock_${mode}_$corner.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# Every pin from the clock port down to the register and macro clock pins,
# through buffers and clock gates
proc tree_pins {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
        if {[string match BUF* $master]} {
            lappend found [$inst getName]/Y
            lappend found {*}[tree_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master]} {
            lappend found [$inst getName]/GCLK
            lappend found {*}[tree_pins [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}

set pins [tree_pins [[$block findBTerm clk] getNet]]
set pins [lsort -unique $pins]
if {[llength $pins] < 100} {
    error "clock_report: only [llength $pins] clock tree pins found below clk"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# Spare flops have their clock tied low and stay out of the count while
# their output is open. Once it drives logic a spare flop is a register.
set spares      [spare_cells $block]
set spare_open  {}
set spare_used  {}
dict for {name state} $spares {
    if {![string match SDF* [[[$block findInst $name] getMaster] getName]]} continue
    if {$state eq "open"} { lappend spare_open $name } else { lappend spare_used $name }
}

set registers {}
set macros    {}
set on_tree   [dict create]
foreach name $pins {
    set inst [$block findInst [file dirname $name]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $name
    } elseif {[string match SDF* [[$inst getMaster] getName]] && [file tail $name] eq "CLK"} {
        dict set on_tree [$inst getName] 1
        if {[$inst getName] ni $spare_open} { lappend registers $name }
    }
}

# A register off the tree counts as unclocked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_tree $name]
        && $name ni $spare_open} {
        lappend registers $name/CLK
    }
}

proc latencies {names} {
    set values {}
    foreach name $names {
        set pin [get_pins $name]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e6} continue
        lappend values [list $name $early $late]
    }
    return $values
}

set report [open $::env(REPORT_DIR)/clock_${mode}_$corner.txt w]
puts $report "Clock tree of [file tail $database], mode $mode, corner $corner"
puts $report "Parasitics: [expr {$routed ? {extracted} : {estimated from placement}}]"
puts $report ""

# Spare cells
if {[dict size $spares]} {
    set groups [lsort -unique [regsub -all {spare_(g[0-9]+)_\S+} [dict keys $spares] {\1}]]
    puts $report [format "%-28s %8d  %s" "spare cells" [dict size $spares] "(groups [join $groups {, }])"]
    puts $report [format "%-28s %8d  %s" "spare flops left out" [llength $spare_open] "(output open)"]
    puts $report [format "%-28s %8d  %s" "spare flops counted" [llength $spare_used] "(output used)"]
} else {
    puts $report [format "%-28s %8d  %s" "spare cells" 0 "(none found)"]
}

set failed 0
set clocked [latencies $registers]
set clocked_names [dict create]
foreach entry $clocked { dict set clocked_names [lindex $entry 0] 1 }
set unclocked {}
foreach name $registers {
    if {![dict exists $clocked_names $name]} { lappend unclocked $name }
}
if {![llength $clocked]} {
    puts $report "No register clock pin has a propagated clock."
    set failed 1
} else {
    set lates [lmap entry $clocked {lindex $entry 2}]
    set mean  [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set low   [lindex [lsort -real -index 2 $clocked] 0]
    set high  [lindex [lsort -real -index 2 $clocked] end]
    puts $report [format "%-28s %8s" "registers clocked" [llength $clocked]]
    puts $report [format "%-28s %8s" "registers unclocked" [llength $unclocked]]
    foreach name [lrange $unclocked 0 19] {
        puts $report "  $name[expr {[file dirname $name] in $spare_used ? {  (spare, output used)} : {}}]"
    }
    puts $report [format "%-28s %8.1f ps  %s" "insertion delay, least" [lindex $low 2] [lindex $low 0]]
    puts $report [format "%-28s %8.1f ps" "insertion delay, mean" $mean]
    puts $report [format "%-28s %8.1f ps  %s" "insertion delay, most" [lindex $high 2] [lindex $high 0]]
    puts $report [format "%-28s %8.1f ps" "skew" [expr {[lindex $high 2] - [lindex $low 2]}]]
    set macro_times [latencies $macros]
    if {[llength $macro_times]} {
        set macro_mean [expr {[tcl::mathop::+ {*}[lmap entry $macro_times {lindex $entry 2}]] / [llength $macro_times]}]
        puts $report [format "%-28s %8.1f ps" "macro clock, mean" $macro_mean]
        puts $report [format "%-28s %8.1f ps" "macro lead" [expr {$mean - $macro_mean}]]
    }
    puts $report "\nArrivals are late arrivals with the SDC's derates, in ps."
    if {[llength $clocked] < [llength $registers]} {
        set failed 1
    }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set over {}
set worst {"" 0.0}
foreach name $pins {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > [lindex $worst 1]} { set worst [list $name $slew] }
    if {$slew > $slew_limit_ps} { lappend over [list $name $slew] }
}
puts $report ""
puts $report [format "%-28s %8d" "clock tree pins" [llength $pins]]
puts $report [format "%-28s %8.1f ps  %s" "worst slew" [lindex $worst 1] [lindex $worst 0]]
puts $report [format "%-28s %8.1f ps  %s" "slew limit" $slew_limit_ps [expr {$slew_binding ? "(binding)" : "(not binding at this corner)"}]]
puts $report [format "%-28s %8d" "pins over the limit" [llength $over]]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 49] {
    puts $report [format "  %-60s %8.1f ps" {*}$entry]
}
close $report
puts [exec cat $::env(REPORT_DIR)/clock_${mode}_$corner.txt]

if {$failed} {
    error "clock_report: [llength $unclocked] of [llength $registers] registers have no propagated clock in $mode mode at $corner, first unclocked [lindex $unclocked 0]"
}
if {[llength $over] && $slew_binding} {
    error "clock_report: [llength $over] clock tree pins over $slew_limit_ps ps at $corner in $mode mode"
}
puts "clock_report: $mode $corner passed"

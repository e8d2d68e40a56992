# ============================================================================
# cell_mix.tcl
# Threshold-voltage mix and utilization of a database
# ============================================================================

# Run as: REPORT_DB=ODB REPORT_FILE=TXT openroad -exit scripts/cell_mix.tcl

source flow/settings.tcl
source [file dirname [info script]]/spare_cells.tcl

foreach name {REPORT_DB REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "cell_mix: $name is not set"
    }
}
set database $::env(REPORT_DB)
if {![file readable $database]} {
    error "cell_mix: cannot read $database"
}

# The statement of work allows SLVT on at most 35% of the cells
set slvt_limit_pct 35.0

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "cell_mix: $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Taps, fill and decap are physical only and are left out of the mix. Taps
# count towards utilization, as sign-off counts it. Spare cells stay out of
# the mix while their output is open, but their area is cell area.
set spares      [spare_cells $block]
set spare_open  0
set spare_flops 0
set spare_used  0
set counts [dict create L 0 R 0 SL 0 other 0]
set area   [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type   [$master getType]
    if {[$master isBlock]} {
        dict set area macros [expr {[dict get $area macros] + $size}]
        continue
    }
    if {$type in {CORE_WELLTAP ENDCAP}} {
        dict set area taps [expr {[dict get $area taps] + $size}]
        continue
    }
    if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        continue
    }
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[dict exists $spares [$inst getName]]} {
        if {[dict get $spares [$inst getName]] eq "open"} {
            incr spare_open
            if {[string match SDF* [$master getName]]} { incr spare_flops }
            continue
        }
        incr spare_used
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
if {$total == 0} {
    error "cell_mix: $database holds no standard cells"
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_pct  [expr {100.0 * [dict get $counts SL] / $total}]
set used_pct  [expr {100.0 * ([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "Cell mix of [file tail [file dirname $database]]/[file tail $database]"
puts $report ""
foreach {key label} {L LVT R RVT SL SLVT other other} {
    puts $report [format "%-16s %8d  %5.1f %%" $label [dict get $counts $key] [expr {100.0 * [dict get $counts $key] / $total}]]
}
puts $report [format "%-16s %8d" "cells" $total]
if {[dict size $spares]} {
    puts $report [format "%-16s %8d  left out of the shares, output open, %d flop(s) among them" \
        "spare cells" $spare_open $spare_flops]
    puts $report [format "%-16s %8d  in the shares, output used" "spare cells used" $spare_used]
} else {
    puts $report [format "%-16s %8d  none found" "spare cells" 0]
}
puts $report ""
puts $report [format "%-16s %10.1f um2%s" "cell area" [dict get $area cells] \
    [expr {[dict size $spares] ? "  spare cells included" : ""}]]
puts $report [format "%-16s %10.1f um2" "tap area" [dict get $area taps]]
puts $report [format "%-16s %10.1f um2" "macro area" [dict get $area macros]]
puts $report [format "%-16s %10.1f um2" "core area" $core_area]
puts $report [format "%-16s %10.1f %%" "utilization" $used_pct]
puts $report [format "%-16s %10.1f %%  (limit %.0f %%)" "SLVT share" $slvt_pct $slvt_limit_pct]
close $report
puts [exec cat $::env(REPORT_FILE)]

if {$slvt_pct > $slvt_limit_pct} {
    error [format "cell_mix: SLVT share %.1f %% is over %.0f %%" $slvt_pct $slvt_limit_pct]
}
puts "cell_mix: passed"

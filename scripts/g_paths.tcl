# ============================================================================
# g_paths.tcl
# Exponent register slack, fanout and flow-made register copies
# ============================================================================

# Run as: REPORT_STAGE=place|final REPORT_FILE=TXT [FLOW_DIR=DIR] openroad -exit scripts/g_paths.tcl
# The database is only read. A placed database is timed on placement
# estimates, a final one on the SPEF that the final stage wrote.

source flow/load.tcl

foreach name {REPORT_STAGE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "g_paths: $name is not set"
    }
}
set stage $::env(REPORT_STAGE)
if {$stage ni {place final}} {
    error "g_paths: REPORT_STAGE must be place or final, not $stage"
}
set netlist $flow_dir/synth/$design.v
foreach file [list [stage_db $stage] $netlist] {
    if {![file readable $file]} {
        error "g_paths: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$stage eq "final"} {
    set ::clock_tree_built 1
}
load_stage $stage

# The final stage adds this exception ahead of its own reports
if {$stage eq "final"} {
    set_multicycle_path -setup 10 -from [get_ports $scan_enable_port]
    set_multicycle_path -hold 9 -from [get_ports $scan_enable_port]
    set spef $flow_dir/final/$design.spef
    if {![file readable $spef]} {
        error "g_paths: cannot read $spef"
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set sequential {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend sequential [string map {\\ ""} [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Exponent registers
# ----------------------------------------------------------------------------

# Bits grouped by register name, exponent_r[5] under exponent_r
set registers [dict create]
foreach name [lsearch -all -inline -glob $sequential *exponent_*] {
    dict lappend registers [regsub {\[[0-9]+\]$} $name ""] $name
}
if {![dict size $registers]} {
    error "g_paths: no exponent register in [stage_db $stage]"
}

proc worst_path {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scenes ss -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "g_paths: no timed path for $args"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# End loads of a net and the buffers and inverters passed on the way
proc loads {net} {
    set ends 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set next [output_net $inst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $next ne ""} {
            lassign [loads $next] more extra
            incr ends $more
            incr buffers [expr {$extra + 1}]
        } else {
            incr ends
        }
    }
    return [list $ends $buffers]
}

set handle [open $::env(REPORT_FILE) w]
puts $handle "Exponent registers of [stage_db $stage], SS, flow constraints"
puts $handle ""
puts $handle [format "%-12s %4s %7s %7s %7s %10s %10s  %s" register bits "max fo" "max end" buffers \
    "into ps" "from ps" "worst endpoint"]
foreach register [lsort [dict keys $registers]] {
    set bits [dict get $registers $register]
    set fanout 0
    set leaves 0
    set buffers 0
    foreach bit $bits {
        set inst [$block findInst [string map {[ \\[ ] \\]} $bit]]
        if {$inst eq "NULL"} {
            error "g_paths: $bit is not in the database"
        }
        set net [output_net $inst]
        if {$net eq ""} {
            error "g_paths: $bit drives no net"
        }
        lassign [loads $net] ends added
        set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
        set leaves [expr {max($leaves, $ends)}]
        incr buffers $added
    }
    set pins [lmap bit $bits { get_pins $bit/D }]
    lassign [worst_path -to $pins] into_slack
    lassign [worst_path -from [get_cells $bits]] from_slack from to
    puts $handle [format "%-12s %4d %7d %7d %7d %10.1f %10.1f  %s" $register [llength $bits] $fanout $leaves \
        $buffers $into_slack $from_slack $to]
}

# ----------------------------------------------------------------------------
# Exponent to the g x L multiplier of each channel
# ----------------------------------------------------------------------------

set sources [get_cells [concat {*}[dict values $registers]]]
puts $handle ""
puts $handle [format "%-12s %10s  %-24s %s" channel "slack ps" startpoint endpoint]
foreach channel {r g b} {
    set ends [get_pins -quiet u_chan_$channel.e4_*/D]
    if {![llength $ends]} {
        error "g_paths: no E4 register in u_chan_$channel"
    }
    lassign [worst_path -from $sources -to $ends] slack from to
    puts $handle [format "%-12s %10.1f  %-24s %s" u_chan_$channel $slack $from $to]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

lassign [worst_path] slack from to
puts $handle ""
puts $handle [format "%-12s %10.1f  %-24s %s" design $slack $from $to]

# The flow times scan_en as a port, and its paths to the SE pins lead at
# placement. Held at 0 as in functional sign-off, the data paths show.
set_case_analysis 0 [get_ports $scan_enable_port]
lassign [worst_path] slack from to
puts $handle [format "%-12s %10.1f  %-24s %s" "scan_en at 0" $slack $from $to]

# ----------------------------------------------------------------------------
# Registers made by the flow
# ----------------------------------------------------------------------------

# Every register that synthesis wrote keeps its name through scan and repair,
# so a register missing from the synthesized netlist was made by the flow.
set synthesized [dict create]
set source [open $netlist]
while {[gets $source line] >= 0} {
    if {[regexp {^\s+[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s+\($} $line -> name]} {
        dict set synthesized [string map {\\ ""} $name] 1
    }
}
close $source
if {![dict size $synthesized]} {
    error "g_paths: no instance read from $netlist"
}

set made {}
foreach name $sequential {
    if {![dict exists $synthesized $name]} { lappend made $name }
}
set named [llength [lsearch -all -regexp $sequential {clone|split|rebuffer}]]
puts $handle ""
puts $handle [format "%-50s %d" "Sequential cells in the database" [llength $sequential]]
puts $handle [format "%-50s %d" "Instances in the synthesized netlist" [dict size $synthesized]]
puts $handle [format "%-50s %d" "Sequential cells not in the synthesized netlist" [llength $made]]
puts $handle [format "%-50s %d" "Sequential cells named clone, split or rebuffer" $named]
foreach name $made {
    set pins [get_pins -quiet $name/D]
    set slack [expr {[llength $pins] ? [format %.1f [lindex [worst_path -to $pins] 0]] : "no D pin"}]
    puts $handle [format "  %-40s %s" $name $slack]
}
close $handle
puts [exec cat $::env(REPORT_FILE)]

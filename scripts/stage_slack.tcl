# ============================================================================
# stage_slack.tcl
# Worst setup slack of each back-end stage, E0 to the port
# ============================================================================

# Run as: REPORT_DB=ODB REPORT_FILE=TXT openroad -exit scripts/stage_slack.tcl
# Timed at SS in functional mode, with parasitics extracted from the routing.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

foreach name {REPORT_DB REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stage_slack: $name is not set"
    }
}
set database $::env(REPORT_DB)
if {![file readable $database]} {
    error "stage_slack: cannot read $database"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
define_corners ss
foreach lib [concat [cell_libs ss] $macro_libs] {
    read_liberty $lib
}
read_db $database
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_constraints constraints/prase_ltm_func.sdc
# Extracted parasitics reach the timer only through a SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(REPORT_FILE)].spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Register groups by name, with the log2 branch of each channel at E0 to E3
set stages {
    E0  {illum[*] u_chan_*.e0_*}
    E1  {u_weight.e1_* u_chan_*.e1_*}
    E2  {u_weight.e2_* u_chan_*.e2_*}
    E3  {exponent_r[*] exponent_g[*] exponent_b[*] u_chan_*.e3_*}
    E4  {u_chan_*.e4_*}
    E5  {u_chan_*.e5_*}
    E6  {u_chan_*.e6_*}
    E7  {u_chan_*.e7_*}
    E8  {u_chan_*.e8_*}
    E9  {result_r[*] result_g[*] result_b[*] result_valid}
    E10 {u_egress.fifo[*]}
    E11 {m_axis_*}
}

set block [ord::get_db_block]
# Flops by name, with the database's escapes taken out
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [string map {\\ ""} [$inst getName]]
    }
}

proc worst_slack {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    return [list [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Worst setup slack by stage of [file tail $database], SS, functional mode"
puts $report ""
puts $report [format "%-6s %6s %10s  %-44s %s" stage flops "slack ps" startpoint endpoint]
set failed {}
foreach {stage patterns} $stages {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsearch -all -inline -glob $flops [string map {[ \\[ ] \\]} $pattern]]
    }
    if {![llength $names]} {
        error "stage_slack: no register matches $stage ($patterns)"
    }
    set pins {}
    foreach name $names { lappend pins [get_pins $name/D] }
    set worst [worst_slack $pins]
    if {$worst eq ""} {
        error "stage_slack: no timed path ends at $stage"
    }
    lassign $worst slack from to
    puts $report [format "%-6s %6d %10.1f  %-44s %s" $stage [llength $names] $slack $from $to]
    if {$slack < 0} { lappend failed $stage }
}

set worst [worst_slack [get_ports m_axis_*]]
lassign $worst slack from to
puts $report [format "%-6s %6s %10.1f  %-44s %s" port "" $slack $from $to]
if {$slack < 0} { lappend failed port }
close $report
puts [exec cat $::env(REPORT_FILE)]

if {[llength $failed]} {
    error "stage_slack: negative setup slack at [join $failed {, }]"
}
puts "stage_slack: every stage has non-negative setup slack"

# ============================================================================
# place.tcl
# Repair, detailed placement and placed timing
# ============================================================================

source flow/load.tcl
load_stage stitch
set_dont_use $dont_use_cells
set report_dir $flow_dir/place
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[join $tie_high /]] 0]
buffer_ports -buffer_cell [lindex $port_buffer 0]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# No mirroring pass, as in the clock tree stage
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constrained $report_dir/check_setup.txt
check_macros
check_supplies

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_end.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/hold_end.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/hold_paths.txt
report_worst_slack -max > $report_dir/slack.txt
report_tns -max >> $report_dir/slack.txt
report_worst_slack -min >> $report_dir/slack.txt
report_tns -min >> $report_dir/slack.txt

# Area by kind
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set area   [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" : [$master getType] in {CORE_WELLTAP ENDCAP} ? "taps" : "cells"}]
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $report_dir/area.txt w]
foreach kind {cells taps macros} {
    puts $handle [format "%-18s %8d %10.1f um2" $kind [dict get $counts $kind] [dict get $area $kind]]
}
puts $handle [format "%-18s %19.1f %%" utilization [expr {100 * ([dict get $area cells] + [dict get $area macros]) / $core_area}]]
close $handle
puts [exec cat $report_dir/slack.txt $report_dir/area.txt]

write_db [stage_db place]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route after the database is written, for its overflow only
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
write_def $report_dir/$design.def

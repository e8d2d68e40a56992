# ============================================================================
# route.tcl
# Global route, repair, detailed route and fill
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use_cells

set report_dir $flow_dir/route
file mkdir $report_dir

# The flow times scan_en as a port. It changes only with the 100 MHz shift
# clock, so its setup check gets ten cycles, and hold stays at the same edge.
# The scan flush asserts the limits of doc/integration.rst, section 1.1.
set_multicycle_path -setup 10 -from [get_ports $scan_enable_port]
set_multicycle_path -hold 9 -from [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stop at M7, whose reserved tracks keep the floorplan's obstructions.
# M8 and M9 carry only the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct
repair_timing -hold -hold_margin $hold_margin_ps
# No mirroring pass, as in the clock tree stage
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing

report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/grt_setup_end.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/grt_hold_end.txt
report_worst_slack -max > $report_dir/grt_slack.txt
report_tns -max >> $report_dir/grt_slack.txt
report_worst_slack -min >> $report_dir/grt_slack.txt
report_tns -min >> $report_dir/grt_slack.txt
puts [exec cat $report_dir/grt_slack.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so this check can find
# nothing. It runs to show that.
check_antennas -report_file $report_dir/antenna.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter $route_end_iter -output_drc $report_dir/drc.rpt -verbose 1

# The routed database is kept before fill, which can fail on its own
write_db $report_dir/$design-unfilled.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db [stage_db route]
write_def $report_dir/$design.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $report_dir/drc.rpt]} {
    set handle [open $report_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
puts "route: $markers DRC markers after detailed route"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/setup_end.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} > $report_dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $report_dir/hold_end.txt
report_worst_slack -max > $report_dir/slack.txt
report_tns -max >> $report_dir/slack.txt
report_worst_slack -min >> $report_dir/slack.txt
report_tns -min >> $report_dir/slack.txt
puts [exec cat $report_dir/slack.txt]

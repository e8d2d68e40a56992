# ============================================================================
# eco_finish.tcl
# Fill, final views and timing of the patched block
# ============================================================================

source flow/load.tcl
set ::clock_tree_built 1

set eco_dir   $::env(ECO_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

read_views
read_def $eco_dir/routed.def
set_parasitics
read_flow_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The flow times scan_en as a port. It changes only with the 100 MHz shift
# clock, so its setup check gets ten cycles, and hold stays at the same edge.
set_multicycle_path -setup 10 -from [get_ports $scan_enable_port]
set_multicycle_path -hold 9 -from [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A DEF holds no global connection rules, so the new cells and the fill are
# tied to the rails by the floorplan's rules given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Written before any extraction, which drops the router's patches
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $final_dir/$design.v

# ----------------------------------------------------------------------------
# Timing on the patched block's own extraction
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_spef $final_dir/$design.spef
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $final_dir/setup_end.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout capacitance slew} > $final_dir/setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $final_dir/hold_end.txt
report_worst_slack -max > $final_dir/slack.txt
report_tns -max >> $final_dir/slack.txt
report_worst_slack -min >> $final_dir/slack.txt
report_tns -min >> $final_dir/slack.txt
puts [exec cat $final_dir/slack.txt]

# Paths through the new cells
set eco_cells   [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "eco_*"}]
set patch_cells [get_cells $eco_cells]
if {[llength $patch_cells] == 0} {
    error "eco_finish: no cell matches $eco_cells"
}
report_checks -path_delay max -scenes ss -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -group_path_count 10 -endpoint_path_count 1 -format end > $final_dir/patch_setup.txt
report_checks -path_delay min -scenes ff -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -group_path_count 10 -endpoint_path_count 1 -format end > $final_dir/patch_hold.txt
puts [exec cat $final_dir/patch_setup.txt $final_dir/patch_hold.txt]

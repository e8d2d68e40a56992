# ============================================================================
# modes.tcl
# Each mode's constraints read against a stage database
# ============================================================================

# Run as: STAGE=NAME MODE=func|shift openroad -exit flow/modes.tcl
# MODE_SDC and MODE_REPORT name another constraint file and report, for the
# bad input of the check (tests/cases/shift_port_case.sdc).

source flow/load.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set sdc    [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints/prase_ltm_$mode.sdc"}]
set report [expr {[info exists ::env(MODE_REPORT)] ? $::env(MODE_REPORT) : "$flow_dir/$stage/check_setup_$mode.txt"}]
read_db [stage_db $stage]
set_parasitics
read_constraints $sdc

check_constrained $report
puts "modes: $sdc matches the $stage database and leaves no endpoint unconstrained"

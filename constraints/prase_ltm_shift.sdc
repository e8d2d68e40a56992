# ============================================================================
# prase_ltm_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is high for the whole shift, so every scan flop takes SI. The
# value is held on the scan flops' SE pins and not on the port: OpenSTA passes
# no clock edge through an ICG whose SE is held at 1, which would leave every
# register behind a clock gate unclocked. The clock gates' SE pins stay free,
# so the gates pass the clock as in silicon, and the path from scan_en to
# them is timed against the port budgets below. The spare flops (spare_*)
# are on no chain, and their SE stays tied low.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* && full_name !~ spare_*" *] \
                         -filter "lib_pin_name == SE"]

source [file join [file dirname [info script]] prase_ltm_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, from the tester at 100 MHz
set_input_delay  {*}$outside -max 4000.0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]

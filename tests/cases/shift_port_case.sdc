# ============================================================================
# shift_port_case.sdc
# Bad input of the check of unconstrained endpoints: the shift constraints
# with scan_en held at 1 on the port, through the clock gates' SE pins, which
# leaves every register behind a clock gate unclocked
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

# Scan enable is held high for the whole shift. Every scan flop takes SI, and the
# clock gates pass every edge through their test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/prase_ltm_common.sdc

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

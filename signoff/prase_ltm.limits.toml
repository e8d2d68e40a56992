# prase_ltm sign-off limits from the specification

kind  = "block"
kit   = "asap7"
cells = 60000                        # ceiling, twice the frozen 28,762 rounded up

[limits]
ir_drop_pct = 3.0                    # static drop per rail

[routing]
top_layer        = "M7"              # signals
top_supply_layer = "M9"              # M8 and M9 carry power only

# Macro power at full rate, estimates for IR analysis
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128  = 2.0
macro_mw.fakeram7_64x28   = 0.4

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Input stream, west edge, front-end stage abuts
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Output stream, east edge, color stage farther off
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# Clock, reset, scan and status, south edge
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Every port during scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# One pixel per cycle sustained over a whole frame
[[goal]]
figure = "bench_pixels_per_kcycle"
min    = 1000

# Outline from 53% utilization at 1.25 to 1, fixed at RTL freeze
# (die 183.816 x 146.88 um)
[[goal]]
figure = "die_area_um2"
max    = 27000

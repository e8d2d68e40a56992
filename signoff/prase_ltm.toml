# ============================================================================
# prase_ltm.toml
# Sign-off configuration of the prase_ltm block
# ============================================================================

include = "signoff/prase_ltm.limits.toml"
design  = "design.json"
patience = 4

# Flow folder, as FLOW_DIR in the Makefile
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/prase_ltm.v"
odb   = "$flow/final/prase_ltm.odb"
gds   = "$flow/final/prase_ltm.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/prase_ltm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prase_ltm_shift.sdc"]

# Macros and their behavioural models
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# Output codes
[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[1]"]
reason = "the output stream carries only pixels, whose TUSER codes are 00 and 01 (interface section 1), so bit 1 is held at 0"

# Supply feeds where the SoC's bumps land on the M9 straps: one bump of each
# rail every 43.2 um in x and y, the rails staggered by 21.6 um
[power]
sources.VDD = [
    ["M9",    7.4,   6.96],
    ["M9",    7.4,  50.16],
    ["M9",    7.4,  93.36],
    ["M9",    7.4, 136.56],
    ["M9",   50.6,   6.96],
    ["M9",   50.6,  50.16],
    ["M9",   50.6,  93.36],
    ["M9",   50.6, 136.56],
    ["M9",   93.8,   6.96],
    ["M9",   93.8,  50.16],
    ["M9",   93.8,  93.36],
    ["M9",   93.8, 136.56],
    ["M9",  137.0,   6.96],
    ["M9",  137.0,  50.16],
    ["M9",  137.0,  93.36],
    ["M9",  137.0, 136.56],
    ["M9",  180.2,   6.96],
    ["M9",  180.2,  50.16],
    ["M9",  180.2,  93.36],
    ["M9",  180.2, 136.56],
]
sources.VSS = [
    ["M9",   26.3,  25.86],
    ["M9",   26.3,  69.06],
    ["M9",   26.3, 112.26],
    ["M9",   69.5,  25.86],
    ["M9",   69.5,  69.06],
    ["M9",   69.5, 112.26],
    ["M9",  112.7,  25.86],
    ["M9",  112.7,  69.06],
    ["M9",  112.7, 112.26],
    ["M9",  155.9,  25.86],
    ["M9",  155.9,  69.06],
    ["M9",  155.9, 112.26],
]

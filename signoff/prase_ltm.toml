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

# Supply feeds, one at the middle of each M9 strap, which is a supply pin of
# the block and meets the SoC's grid there
[power]
sources.VDD = [
    ["M9",    8.3, 73.44],
    ["M9",   29.9, 73.44],
    ["M9",   51.5, 73.44],
    ["M9",   73.1, 73.44],
    ["M9",   94.7, 73.44],
    ["M9",  116.3, 73.44],
    ["M9",  137.9, 73.44],
    ["M9",  159.5, 73.44],
    ["M9",  181.1, 73.44],
]
sources.VSS = [
    ["M9",    4.7, 73.44],
    ["M9",   26.3, 73.44],
    ["M9",   47.9, 73.44],
    ["M9",   69.5, 73.44],
    ["M9",   91.1, 73.44],
    ["M9",  112.7, 73.44],
    ["M9",  134.3, 73.44],
    ["M9",  155.9, 73.44],
    ["M9",  177.5, 73.44],
]

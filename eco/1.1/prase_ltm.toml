# ============================================================================
# prase_ltm.toml
# Sign-off configuration of the release 1.1 ECO
# ============================================================================

# Run from the ECO's copy of the project (build/eco/1.1/src), whose RTL,
# model, cases and benches carry eco/1.1/change.patch.
name     = "prase_ltm"
include  = ["signoff/prase_ltm.limits.toml", "signoff/prase_ltm_block.toml"]
design   = "design.json"
patience = 4

# Base flow folder and ECO folder, seen from the copy
[vars]
base = "../../../flow"
eco  = ".."

# The netlist is the copy's synthesis of the 1.1 RTL
[files]
synth = "build/flow/synth/prase_ltm.v"
odb   = "$eco/final/prase_ltm.odb"
gds   = "$eco/final/prase_ltm.gds"

# Every base cell keeps its place, and the clock tree, pins and outline stay
[frozen]
start = "$base/final/prase_ltm.odb"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_35039_",                                  # clear-all decode, AND4
    "_35040_", "_35042_", "_35044_", "_27055_", # hold-or-set of bits 2, 1, 0 and 3
    "_35041_", "_35043_", "_35045_", "_27056_", # reset gate into the D pin of bits 2, 1, 0 and 3
    "_27051_", "_27052_",                       # bad-beat terms of bit 3
]
reason = "the patch removes the 1.0 next-state gates of status_error[3:0], whose clear term becomes a 4-bit mask; eco_compare finds these four registers changed and no other, and eco_patch sweeps the gates that then drive nothing"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 11

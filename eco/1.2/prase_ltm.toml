# ============================================================================
# prase_ltm.toml
# Sign-off configuration of the release 1.2 ECO
# ============================================================================

# Run from the ECO's copy of the project (build/eco/1.2/src). Release 1.2
# changes no RTL, so the copy carries the 1.1 patch alone.
name     = "prase_ltm"
include  = ["signoff/prase_ltm.limits.toml", "signoff/prase_ltm_block.toml"]
design   = "design.json"
patience = 4

# ECO folders, seen from the copy
[vars]
previous = "../../1.1"
eco      = ".."

# The logic is that of 1.1, so the netlist is the 1.1 synthesis
[files]
synth = "$previous/src/build/flow/synth/prase_ltm.v"
odb   = "$eco/final/prase_ltm.odb"
gds   = "$eco/final/prase_ltm.gds"

# Every 1.1 cell keeps its place, and the clock tree, pins and outline stay
[frozen]
start  = "$previous/final/prase_ltm.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "each spare group holds one scan flip-flop with D, SI, SE and its clock tied low and its output open, which clock_tree counts as an added register; no other register is added and no 1.1 cell is removed"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

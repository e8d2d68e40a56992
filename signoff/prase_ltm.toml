# ============================================================================
# prase_ltm.toml
# Sign-off configuration of the prase_ltm block
# ============================================================================

include  = ["signoff/prase_ltm.limits.toml", "signoff/prase_ltm_block.toml"]
design   = "design.json"
patience = 4

# Flow folder, as FLOW_DIR in the Makefile
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/prase_ltm.v"
odb   = "$flow/final/prase_ltm.odb"
gds   = "$flow/final/prase_ltm.gds"

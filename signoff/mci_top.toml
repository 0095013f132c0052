# -----------------------------------------------------------------------------
# mci_top.toml  Sign-off configuration of the top level, base
# -----------------------------------------------------------------------------

include = "signoff/mci_top.common.toml"

[files]
synth = "build/mci_top/synth/mci_top.v"
def   = "build/mci_top/mci_top.def"
gds   = "build/mci_top/mci_top.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mci_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mci_top_shift.sdc"]

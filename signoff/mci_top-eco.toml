# -----------------------------------------------------------------------------
# mci_top-eco.toml  Sign-off configuration of the top level, ECO revision
# -----------------------------------------------------------------------------

include = "signoff/mci_top.common.toml"
name    = "mci_top-eco"

# The ECO's stages start from the base's routed database and change no RTL,
# so the netlist is compared with the base's synthesis
[files]
synth = "build/mci_top/synth/mci_top.v"
def   = "build/mci_top_eco/mci_top_eco.def"
gds   = "build/mci_top_eco/mci_top_eco.gds"

# =============================================================================
# Modes
# =============================================================================

# Fill read data inputs and write outputs at 52 %, everything else as the
# base
[[mode]]
name = "func"
sdc  = ["constraints/mci_top_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mci_top_eco_shift.sdc"]

# =============================================================================
# Frozen
# =============================================================================

# The base's routed layout, as make builds it from committed files. Ports,
# clock tree, logic and outline stay; cells outside the clock network may be
# added, resized or moved, and the write channel pins move.
[frozen]
start  = "build/mci_top/mci_top.def"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "the write channel pins move to the east edge and the fill read data inputs and write outputs take 52 % budgets, by ECO on the routed base"

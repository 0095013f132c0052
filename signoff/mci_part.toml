# -----------------------------------------------------------------------------
# mci_part.toml  Sign-off configuration of the partition
# -----------------------------------------------------------------------------

include = "signoff/mci_part.limits.toml"
design  = "designs/mci_part.json"

[files]
synth = "build/mci_part/synth/mci_part.v"
def   = "build/mci_part/mci_part.def"
gds   = "build/mci_part/mci_part.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Node store and write buffers of the top, whose RTL the bench runs around
# the partition
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mci_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mci_part_shift.sdc"]

# =============================================================================
# Port budgets
# =============================================================================

# Both ends of each link are flops; the top takes 60 % of the period and the
# partition 40 %. The least input delay is a launching flop's clock to
# output at FF with no wire.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.5328]
output_ns = [0.0, 0.5328]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
against   = "mean"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional ones after the floorplan and are stitched after the first global placement; the RTL ties scan_out low"

# The partition takes its reset already synchronized and has no bypass mux,
# so scan_mode reaches nothing inside; the port stays for a uniform link
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer, so test mode changes nothing inside it; the port is part of the partition interface (interface specification, section 5)"

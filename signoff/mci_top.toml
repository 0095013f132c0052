# -----------------------------------------------------------------------------
# mci_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include  = "signoff/mci_top.limits.toml"
design   = "designs/mci_top.json"
patience = 2

# The routed partition's views; an early run before the partition is
# routed can take the placed ones with -D part_views=build/mci_top/part_views
[vars]
part_views = "build/mci_part/views"

[files]
synth = "build/mci_top/synth/mci_top.v"
def   = "build/mci_top/mci_top.def"
gds   = "build/mci_top/mci_top.gds"

# =============================================================================
# Macros
# =============================================================================

# Node store and write buffers
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Tile caches inside each partition
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Hardened partition, placed four times; its views are written from its
# routed layout, one corner a session
[[macro]]
name = "mci_part"
lef  = "$part_views/mci_part.lef"
gds  = "build/mci_part/mci_part.gds"
lib  = { slow = "$part_views/mci_part_slow.lib", typical = "$part_views/mci_part_typical.lib", fast = "$part_views/mci_part_fast.lib" }

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mci_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mci_top_shift.sdc"]

# =============================================================================
# Ports
# =============================================================================

# Every port is driven by a BUFx4 and loads 10 fF, as the SDC sets them
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Idle scan ports keep a nominal 10 % in functional mode
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 10]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 10]

# Functional ports are held by the tester in shift and keep half the period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# =============================================================================
# Crossings
# =============================================================================

# The bypassed resets come first, since this entry leaves out the main mode
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["shift"]
reason = "scan_mode hands every synchronized reset to its port, which the tester holds static during shift"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
to     = ["u_front.u_node_input.u_ready_flop.q", "u_front.u_fill_dist.u_rready_flop.q", "u_front.u_line_request.u_arvalid_flop.q", "u_write.u_awvalid.q", "u_write.u_wvalid.q", "u_write.u_bready.q", "u_apb.u_pready.q"]
modes  = ["func"]
reason = "the handshake output flops clear on the raw reset so that no port takes or offers a transfer in reset; on release their D is still held by the synchronized reset, so they leave reset one cycle later and never on a metastable edge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through mci_reset_sync in each domain that they clear (u_rst_core, u_rst_apb, and u_rst_core_apb for the APB side's view of the core reset)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.core_req*", "u_apb.stop_q*"]
reason = "the APB request of the core handshake and CTRL.STOP enter clk_core through mci_sync2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.core_ack*"]
reason = "the core's acknowledge returns to clk_apb through mci_sync2"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.width_q*", "u_apb.height_q*", "u_apb.phase_q*", "u_apb.ref_a_base_q*", "u_apb.ref_a_stride_q*", "u_apb.ref_b_base_q*", "u_apb.ref_b_stride_q*", "u_apb.out_base_q*", "u_apb.out_stride_q*", "u_apb.core_start*", "u_apb.core_index*"]
reason = "configuration and access kind are held while the request is up; clk_core loads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.core_rdata*", "u_ctrl.core_error*"]
reason = "the read snapshot and the start error are held while the acknowledge is up; clk_apb loads them only once the synchronized acknowledge is high"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["wr_awlen"]
reason = "AWLEN is always 1, two beats a row"

[[allow]]
what   = "constant_output"
names  = ["wr_awaddr[0]", "wr_awaddr[1]", "wr_awaddr[2]", "wr_awaddr[3]", "wr_awaddr[4]", "wr_awaddr[5]"]
reason = "rows are 64-byte aligned, since OUT_BASE and OUT_STRIDE hold bits 31:6 and a row starts at a multiple of 16 pixels"

[[allow]]
what   = "constant_output"
names  = ["wr_wdata[30]", "wr_wdata[31]", "wr_wdata[62]", "wr_wdata[63]", "wr_wdata[94]", "wr_wdata[95]", "wr_wdata[126]", "wr_wdata[127]", "wr_wdata[158]", "wr_wdata[159]", "wr_wdata[190]", "wr_wdata[191]", "wr_wdata[222]", "wr_wdata[223]", "wr_wdata[254]", "wr_wdata[255]"]
reason = "bits 31:30 of every output pixel are 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and bits 1:0 are ignored"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional ones after the floorplan, and the chains, the handshake flops' scan muxes included, are stitched after the first global placement; the RTL ties scan_out[19:16] low"

# =============================================================================
# Power
# =============================================================================

# Modelled bumps on a 40 um grid per rail over the M9 straps, VSS half a
# pitch from VDD in both directions, up to the die's north edge. Three
# points 6 um apart stand for each bump's 16 um pad on its strap.
[power]
sources.VDD = [
  ["M9", 39.36, 21.0], ["M9", 39.36, 27.0], ["M9", 39.36, 33.0],
  ["M9", 39.36, 61.0], ["M9", 39.36, 67.0], ["M9", 39.36, 73.0],
  ["M9", 39.36, 101.0], ["M9", 39.36, 107.0], ["M9", 39.36, 113.0],
  ["M9", 39.36, 141.0], ["M9", 39.36, 147.0], ["M9", 39.36, 153.0],
  ["M9", 39.36, 181.0], ["M9", 39.36, 187.0], ["M9", 39.36, 193.0],
  ["M9", 39.36, 221.0], ["M9", 39.36, 227.0], ["M9", 39.36, 233.0],
  ["M9", 39.36, 261.0], ["M9", 39.36, 267.0], ["M9", 39.36, 273.0],
  ["M9", 79.36, 21.0], ["M9", 79.36, 27.0], ["M9", 79.36, 33.0],
  ["M9", 79.36, 61.0], ["M9", 79.36, 67.0], ["M9", 79.36, 73.0],
  ["M9", 79.36, 101.0], ["M9", 79.36, 107.0], ["M9", 79.36, 113.0],
  ["M9", 79.36, 141.0], ["M9", 79.36, 147.0], ["M9", 79.36, 153.0],
  ["M9", 79.36, 181.0], ["M9", 79.36, 187.0], ["M9", 79.36, 193.0],
  ["M9", 79.36, 221.0], ["M9", 79.36, 227.0], ["M9", 79.36, 233.0],
  ["M9", 79.36, 261.0], ["M9", 79.36, 267.0], ["M9", 79.36, 273.0],
  ["M9", 119.36, 21.0], ["M9", 119.36, 27.0], ["M9", 119.36, 33.0],
  ["M9", 119.36, 61.0], ["M9", 119.36, 67.0], ["M9", 119.36, 73.0],
  ["M9", 119.36, 101.0], ["M9", 119.36, 107.0], ["M9", 119.36, 113.0],
  ["M9", 119.36, 141.0], ["M9", 119.36, 147.0], ["M9", 119.36, 153.0],
  ["M9", 119.36, 181.0], ["M9", 119.36, 187.0], ["M9", 119.36, 193.0],
  ["M9", 119.36, 221.0], ["M9", 119.36, 227.0], ["M9", 119.36, 233.0],
  ["M9", 119.36, 261.0], ["M9", 119.36, 267.0], ["M9", 119.36, 273.0],
  ["M9", 159.36, 21.0], ["M9", 159.36, 27.0], ["M9", 159.36, 33.0],
  ["M9", 159.36, 61.0], ["M9", 159.36, 67.0], ["M9", 159.36, 73.0],
  ["M9", 159.36, 101.0], ["M9", 159.36, 107.0], ["M9", 159.36, 113.0],
  ["M9", 159.36, 141.0], ["M9", 159.36, 147.0], ["M9", 159.36, 153.0],
  ["M9", 159.36, 181.0], ["M9", 159.36, 187.0], ["M9", 159.36, 193.0],
  ["M9", 159.36, 221.0], ["M9", 159.36, 227.0], ["M9", 159.36, 233.0],
  ["M9", 159.36, 261.0], ["M9", 159.36, 267.0], ["M9", 159.36, 273.0],
  ["M9", 199.36, 21.0], ["M9", 199.36, 27.0], ["M9", 199.36, 33.0],
  ["M9", 199.36, 61.0], ["M9", 199.36, 67.0], ["M9", 199.36, 73.0],
  ["M9", 199.36, 101.0], ["M9", 199.36, 107.0], ["M9", 199.36, 113.0],
  ["M9", 199.36, 141.0], ["M9", 199.36, 147.0], ["M9", 199.36, 153.0],
  ["M9", 199.36, 181.0], ["M9", 199.36, 187.0], ["M9", 199.36, 193.0],
  ["M9", 199.36, 221.0], ["M9", 199.36, 227.0], ["M9", 199.36, 233.0],
  ["M9", 199.36, 261.0], ["M9", 199.36, 267.0], ["M9", 199.36, 273.0],
  ["M9", 239.36, 21.0], ["M9", 239.36, 27.0], ["M9", 239.36, 33.0],
  ["M9", 239.36, 61.0], ["M9", 239.36, 67.0], ["M9", 239.36, 73.0],
  ["M9", 239.36, 101.0], ["M9", 239.36, 107.0], ["M9", 239.36, 113.0],
  ["M9", 239.36, 141.0], ["M9", 239.36, 147.0], ["M9", 239.36, 153.0],
  ["M9", 239.36, 181.0], ["M9", 239.36, 187.0], ["M9", 239.36, 193.0],
  ["M9", 239.36, 221.0], ["M9", 239.36, 227.0], ["M9", 239.36, 233.0],
  ["M9", 239.36, 261.0], ["M9", 239.36, 267.0], ["M9", 239.36, 273.0],
  ["M9", 279.36, 21.0], ["M9", 279.36, 27.0], ["M9", 279.36, 33.0],
  ["M9", 279.36, 61.0], ["M9", 279.36, 67.0], ["M9", 279.36, 73.0],
  ["M9", 279.36, 101.0], ["M9", 279.36, 107.0], ["M9", 279.36, 113.0],
  ["M9", 279.36, 141.0], ["M9", 279.36, 147.0], ["M9", 279.36, 153.0],
  ["M9", 279.36, 181.0], ["M9", 279.36, 187.0], ["M9", 279.36, 193.0],
  ["M9", 279.36, 221.0], ["M9", 279.36, 227.0], ["M9", 279.36, 233.0],
  ["M9", 279.36, 261.0], ["M9", 279.36, 267.0], ["M9", 279.36, 273.0],
  ["M9", 319.36, 21.0], ["M9", 319.36, 27.0], ["M9", 319.36, 33.0],
  ["M9", 319.36, 61.0], ["M9", 319.36, 67.0], ["M9", 319.36, 73.0],
  ["M9", 319.36, 101.0], ["M9", 319.36, 107.0], ["M9", 319.36, 113.0],
  ["M9", 319.36, 141.0], ["M9", 319.36, 147.0], ["M9", 319.36, 153.0],
  ["M9", 319.36, 181.0], ["M9", 319.36, 187.0], ["M9", 319.36, 193.0],
  ["M9", 319.36, 221.0], ["M9", 319.36, 227.0], ["M9", 319.36, 233.0],
  ["M9", 319.36, 261.0], ["M9", 319.36, 267.0], ["M9", 319.36, 273.0],
  ["M9", 359.36, 21.0], ["M9", 359.36, 27.0], ["M9", 359.36, 33.0],
  ["M9", 359.36, 61.0], ["M9", 359.36, 67.0], ["M9", 359.36, 73.0],
  ["M9", 359.36, 101.0], ["M9", 359.36, 107.0], ["M9", 359.36, 113.0],
  ["M9", 359.36, 141.0], ["M9", 359.36, 147.0], ["M9", 359.36, 153.0],
  ["M9", 359.36, 181.0], ["M9", 359.36, 187.0], ["M9", 359.36, 193.0],
  ["M9", 359.36, 221.0], ["M9", 359.36, 227.0], ["M9", 359.36, 233.0],
  ["M9", 359.36, 261.0], ["M9", 359.36, 267.0], ["M9", 359.36, 273.0],
  ["M9", 399.36, 21.0], ["M9", 399.36, 27.0], ["M9", 399.36, 33.0],
  ["M9", 399.36, 61.0], ["M9", 399.36, 67.0], ["M9", 399.36, 73.0],
  ["M9", 399.36, 101.0], ["M9", 399.36, 107.0], ["M9", 399.36, 113.0],
  ["M9", 399.36, 141.0], ["M9", 399.36, 147.0], ["M9", 399.36, 153.0],
  ["M9", 399.36, 181.0], ["M9", 399.36, 187.0], ["M9", 399.36, 193.0],
  ["M9", 399.36, 221.0], ["M9", 399.36, 227.0], ["M9", 399.36, 233.0],
  ["M9", 399.36, 261.0], ["M9", 399.36, 267.0], ["M9", 399.36, 273.0],
  ["M9", 439.36, 21.0], ["M9", 439.36, 27.0], ["M9", 439.36, 33.0],
  ["M9", 439.36, 61.0], ["M9", 439.36, 67.0], ["M9", 439.36, 73.0],
  ["M9", 439.36, 101.0], ["M9", 439.36, 107.0], ["M9", 439.36, 113.0],
  ["M9", 439.36, 141.0], ["M9", 439.36, 147.0], ["M9", 439.36, 153.0],
  ["M9", 439.36, 181.0], ["M9", 439.36, 187.0], ["M9", 439.36, 193.0],
  ["M9", 439.36, 221.0], ["M9", 439.36, 227.0], ["M9", 439.36, 233.0],
  ["M9", 439.36, 261.0], ["M9", 439.36, 267.0], ["M9", 439.36, 273.0],
  ["M9", 479.36, 21.0], ["M9", 479.36, 27.0], ["M9", 479.36, 33.0],
  ["M9", 479.36, 61.0], ["M9", 479.36, 67.0], ["M9", 479.36, 73.0],
  ["M9", 479.36, 101.0], ["M9", 479.36, 107.0], ["M9", 479.36, 113.0],
  ["M9", 479.36, 141.0], ["M9", 479.36, 147.0], ["M9", 479.36, 153.0],
  ["M9", 479.36, 181.0], ["M9", 479.36, 187.0], ["M9", 479.36, 193.0],
  ["M9", 479.36, 221.0], ["M9", 479.36, 227.0], ["M9", 479.36, 233.0],
  ["M9", 479.36, 261.0], ["M9", 479.36, 267.0], ["M9", 479.36, 273.0]
]
sources.VSS = [
  ["M9", 19.36, 41.0], ["M9", 19.36, 47.0], ["M9", 19.36, 53.0],
  ["M9", 19.36, 81.0], ["M9", 19.36, 87.0], ["M9", 19.36, 93.0],
  ["M9", 19.36, 121.0], ["M9", 19.36, 127.0], ["M9", 19.36, 133.0],
  ["M9", 19.36, 161.0], ["M9", 19.36, 167.0], ["M9", 19.36, 173.0],
  ["M9", 19.36, 201.0], ["M9", 19.36, 207.0], ["M9", 19.36, 213.0],
  ["M9", 19.36, 241.0], ["M9", 19.36, 247.0], ["M9", 19.36, 253.0],
  ["M9", 59.36, 41.0], ["M9", 59.36, 47.0], ["M9", 59.36, 53.0],
  ["M9", 59.36, 81.0], ["M9", 59.36, 87.0], ["M9", 59.36, 93.0],
  ["M9", 59.36, 121.0], ["M9", 59.36, 127.0], ["M9", 59.36, 133.0],
  ["M9", 59.36, 161.0], ["M9", 59.36, 167.0], ["M9", 59.36, 173.0],
  ["M9", 59.36, 201.0], ["M9", 59.36, 207.0], ["M9", 59.36, 213.0],
  ["M9", 59.36, 241.0], ["M9", 59.36, 247.0], ["M9", 59.36, 253.0],
  ["M9", 99.36, 41.0], ["M9", 99.36, 47.0], ["M9", 99.36, 53.0],
  ["M9", 99.36, 81.0], ["M9", 99.36, 87.0], ["M9", 99.36, 93.0],
  ["M9", 99.36, 121.0], ["M9", 99.36, 127.0], ["M9", 99.36, 133.0],
  ["M9", 99.36, 161.0], ["M9", 99.36, 167.0], ["M9", 99.36, 173.0],
  ["M9", 99.36, 201.0], ["M9", 99.36, 207.0], ["M9", 99.36, 213.0],
  ["M9", 99.36, 241.0], ["M9", 99.36, 247.0], ["M9", 99.36, 253.0],
  ["M9", 139.36, 41.0], ["M9", 139.36, 47.0], ["M9", 139.36, 53.0],
  ["M9", 139.36, 81.0], ["M9", 139.36, 87.0], ["M9", 139.36, 93.0],
  ["M9", 139.36, 121.0], ["M9", 139.36, 127.0], ["M9", 139.36, 133.0],
  ["M9", 139.36, 161.0], ["M9", 139.36, 167.0], ["M9", 139.36, 173.0],
  ["M9", 139.36, 201.0], ["M9", 139.36, 207.0], ["M9", 139.36, 213.0],
  ["M9", 139.36, 241.0], ["M9", 139.36, 247.0], ["M9", 139.36, 253.0],
  ["M9", 179.36, 41.0], ["M9", 179.36, 47.0], ["M9", 179.36, 53.0],
  ["M9", 179.36, 81.0], ["M9", 179.36, 87.0], ["M9", 179.36, 93.0],
  ["M9", 179.36, 121.0], ["M9", 179.36, 127.0], ["M9", 179.36, 133.0],
  ["M9", 179.36, 161.0], ["M9", 179.36, 167.0], ["M9", 179.36, 173.0],
  ["M9", 179.36, 201.0], ["M9", 179.36, 207.0], ["M9", 179.36, 213.0],
  ["M9", 179.36, 241.0], ["M9", 179.36, 247.0], ["M9", 179.36, 253.0],
  ["M9", 219.36, 41.0], ["M9", 219.36, 47.0], ["M9", 219.36, 53.0],
  ["M9", 219.36, 81.0], ["M9", 219.36, 87.0], ["M9", 219.36, 93.0],
  ["M9", 219.36, 121.0], ["M9", 219.36, 127.0], ["M9", 219.36, 133.0],
  ["M9", 219.36, 161.0], ["M9", 219.36, 167.0], ["M9", 219.36, 173.0],
  ["M9", 219.36, 201.0], ["M9", 219.36, 207.0], ["M9", 219.36, 213.0],
  ["M9", 219.36, 241.0], ["M9", 219.36, 247.0], ["M9", 219.36, 253.0],
  ["M9", 259.36, 41.0], ["M9", 259.36, 47.0], ["M9", 259.36, 53.0],
  ["M9", 259.36, 81.0], ["M9", 259.36, 87.0], ["M9", 259.36, 93.0],
  ["M9", 259.36, 121.0], ["M9", 259.36, 127.0], ["M9", 259.36, 133.0],
  ["M9", 259.36, 161.0], ["M9", 259.36, 167.0], ["M9", 259.36, 173.0],
  ["M9", 259.36, 201.0], ["M9", 259.36, 207.0], ["M9", 259.36, 213.0],
  ["M9", 259.36, 241.0], ["M9", 259.36, 247.0], ["M9", 259.36, 253.0],
  ["M9", 299.36, 41.0], ["M9", 299.36, 47.0], ["M9", 299.36, 53.0],
  ["M9", 299.36, 81.0], ["M9", 299.36, 87.0], ["M9", 299.36, 93.0],
  ["M9", 299.36, 121.0], ["M9", 299.36, 127.0], ["M9", 299.36, 133.0],
  ["M9", 299.36, 161.0], ["M9", 299.36, 167.0], ["M9", 299.36, 173.0],
  ["M9", 299.36, 201.0], ["M9", 299.36, 207.0], ["M9", 299.36, 213.0],
  ["M9", 299.36, 241.0], ["M9", 299.36, 247.0], ["M9", 299.36, 253.0],
  ["M9", 339.36, 41.0], ["M9", 339.36, 47.0], ["M9", 339.36, 53.0],
  ["M9", 339.36, 81.0], ["M9", 339.36, 87.0], ["M9", 339.36, 93.0],
  ["M9", 339.36, 121.0], ["M9", 339.36, 127.0], ["M9", 339.36, 133.0],
  ["M9", 339.36, 161.0], ["M9", 339.36, 167.0], ["M9", 339.36, 173.0],
  ["M9", 339.36, 201.0], ["M9", 339.36, 207.0], ["M9", 339.36, 213.0],
  ["M9", 339.36, 241.0], ["M9", 339.36, 247.0], ["M9", 339.36, 253.0],
  ["M9", 379.36, 41.0], ["M9", 379.36, 47.0], ["M9", 379.36, 53.0],
  ["M9", 379.36, 81.0], ["M9", 379.36, 87.0], ["M9", 379.36, 93.0],
  ["M9", 379.36, 121.0], ["M9", 379.36, 127.0], ["M9", 379.36, 133.0],
  ["M9", 379.36, 161.0], ["M9", 379.36, 167.0], ["M9", 379.36, 173.0],
  ["M9", 379.36, 201.0], ["M9", 379.36, 207.0], ["M9", 379.36, 213.0],
  ["M9", 379.36, 241.0], ["M9", 379.36, 247.0], ["M9", 379.36, 253.0],
  ["M9", 419.36, 41.0], ["M9", 419.36, 47.0], ["M9", 419.36, 53.0],
  ["M9", 419.36, 81.0], ["M9", 419.36, 87.0], ["M9", 419.36, 93.0],
  ["M9", 419.36, 121.0], ["M9", 419.36, 127.0], ["M9", 419.36, 133.0],
  ["M9", 419.36, 161.0], ["M9", 419.36, 167.0], ["M9", 419.36, 173.0],
  ["M9", 419.36, 201.0], ["M9", 419.36, 207.0], ["M9", 419.36, 213.0],
  ["M9", 419.36, 241.0], ["M9", 419.36, 247.0], ["M9", 419.36, 253.0],
  ["M9", 459.36, 41.0], ["M9", 459.36, 47.0], ["M9", 459.36, 53.0],
  ["M9", 459.36, 81.0], ["M9", 459.36, 87.0], ["M9", 459.36, 93.0],
  ["M9", 459.36, 121.0], ["M9", 459.36, 127.0], ["M9", 459.36, 133.0],
  ["M9", 459.36, 161.0], ["M9", 459.36, 167.0], ["M9", 459.36, 173.0],
  ["M9", 459.36, 201.0], ["M9", 459.36, 207.0], ["M9", 459.36, 213.0],
  ["M9", 459.36, 241.0], ["M9", 459.36, 247.0], ["M9", 459.36, 253.0],
  ["M9", 499.36, 41.0], ["M9", 499.36, 47.0], ["M9", 499.36, 53.0],
  ["M9", 499.36, 81.0], ["M9", 499.36, 87.0], ["M9", 499.36, 93.0],
  ["M9", 499.36, 121.0], ["M9", 499.36, 127.0], ["M9", 499.36, 133.0],
  ["M9", 499.36, 161.0], ["M9", 499.36, 167.0], ["M9", 499.36, 173.0],
  ["M9", 499.36, 201.0], ["M9", 499.36, 207.0], ["M9", 499.36, 213.0],
  ["M9", 499.36, 241.0], ["M9", 499.36, 247.0], ["M9", 499.36, 253.0]
]

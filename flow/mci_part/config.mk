# -----------------------------------------------------------------------------
# config.mk  Partition flow settings, mci_part
# -----------------------------------------------------------------------------

MCI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
MCI_FLOW := $(MCI_ROOT)/flow/mci_part
export MCI_COMMON := $(MCI_ROOT)/flow/common

# =============================================================================
# Design and libraries
# =============================================================================

export DESIGN_NAME     = mci_part
export DESIGN_NICKNAME = mci_part
export PLATFORM        = asap7

export VERILOG_FILES = $(MCI_ROOT)/rtl/common/mci_clock_gate.sv \
                       $(MCI_ROOT)/rtl/common/mci_sram_128x64.sv \
                       $(sort $(wildcard $(MCI_ROOT)/rtl/part/*.sv))
# clk_core at 888 ps from the first run. SDFH's hold checks on SI carry no
# condition on SE, so hold repair sees the shift paths with scan_en held at 0.
export SDC_FILE      = $(MCI_ROOT)/constraints/mci_part_func.sdc

# Synthesis mixes all three flavours; RVT comes first so taps, ties and
# hold buffers stay in RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Setup at SS and hold at SS and FF; the SRAM has only its typical view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars SDF* and ICG*, which scan and clock gating need, and its
# assignment comes after this file, so override it here. DFFHQx4 has no
# scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# =============================================================================
# Floorplan
# =============================================================================

# The core is sized for 54 % with the routed cells: 32,262 synthesized
# cells filled 12,108 um2 with banks and taps after routing (59.7 % of the
# first 116.64 x 173.88 um core), so the core is 127.44 x 174.42 um, about
# 52 % at placement and 54.5 % routed. The extra width goes to the logic
# between the two reference caches, which keeps the top near 2:1.
export DIE_AREA  = 0 0 129.60 176.58
export CORE_AREA = 1.08 1.08 128.52 175.50

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export POST_FLOORPLAN_TCL = $(MCI_COMMON)/scan_swap.tcl
export MCI_SCAN_ENABLE    = scan_en

# =============================================================================
# Macros, taps and power grid
# =============================================================================

export MACRO_PLACEMENT_TCL = $(MCI_FLOW)/macros.tcl
export MCI_BANKS_A         = u_cache_a.*
export MCI_BANKS_B         = u_cache_b.*
export MCI_BANK_CHANNEL    = 14

# Banks in a column stand two rows apart. Abutted, the router could not
# reach the pin 48 nm above a bank's south edge (rd_out[0]) without
# breaking M4 spacing to the bank below, and left 21 violations.
export MCI_BANK_GAP = 0.54

# Logic is kept out of the north end of each gap between bank columns,
# where global routing overflowed
export POST_MACRO_PLACE_TCL = $(MCI_FLOW)/channel_mouths.tcl
export MCI_MOUTH_DEPTH      = 6

# One micron of keep-out round every bank, rows included
export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export TAPCELL_TCL = $(MCI_COMMON)/tapcell.tcl
export PDN_TCL     = $(MCI_FLOW)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================

# Signal pins on M5, the vertical layer that drops from the top's strip;
# M6 is left to the supply pins
export IO_PLACER_V          = M5
export IO_PLACER_H          = M4
export PRE_IO_PLACEMENT_TCL = $(MCI_FLOW)/pins.tcl

# Chains are stitched by location once the first global placement is done
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MCI_COMMON)/scan_stitch.tcl
export MCI_SCAN_CHAINS               = clk_core:0 clk_core:1 clk_core:2 clk_core:3

# Once the tree is built, the chains are reordered along it, flops of one
# leaf together, so that shift paths share their clock paths
export MCI_SCAN_REORDER = 1
export MCI_SCAN_REORDER_BIN   = 2
export MCI_SCAN_REORDER_LEVEL = 3

# Cells fill about 38 % of the rows outside the bank keep-outs; 0.60 draws
# the datapath toward the pins and channels and leaves each bin room for
# the clock tree and hold buffers
export PLACE_DENSITY = 0.60

# =============================================================================
# Clock tree
# =============================================================================

# Register clock pins are held under the kit's 60 ps clock-pin limit at the
# slow corner: a bound of 70 ps gave 71.6 ps there, so the tree is built to
# 55. Skew is bounded, or the tree builder spends it on timing and port
# registers leave the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 55 -max_skew 30

# Banks come off the clock before the tree and are fed from the register
# tree after it, one level above the nearest leaf. A BUFx12f at the feed
# drives the wire to a second BUFx12f beside each bank's clock pin. One
# BUFx4 at the feed left up to 200.8 ps of slew at the banks' pins at SS,
# and a BUFx4 beside the bank 79 ps, against the 25 fF of the pin. Fed two
# levels up, the banks were clocked 55 to 84 ps ahead of the registers that
# they talk to, and one level up from -24 to +54 ps, since the tree's depth
# differs from leaf to leaf. So each bank's feed then moves up or down the
# tree while the bank is more than 15 ps from those registers' mean.
# The SDC is then read again so that port delays follow the mean arrival,
# scan_en gets a port buffer, and timing is repaired in the hook.
export PRE_CTS_TCL            = $(MCI_COMMON)/cts_prepare.tcl
export POST_CTS_TCL           = $(MCI_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MCI_SDC                = $(SDC_FILE)
export MCI_MACRO_CLOCK_LEVELS  = 1
export MCI_MACRO_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_R
export MCI_MACRO_CLOCK_DRIVER  = BUFx12f_ASAP7_75t_R
export MCI_MACRO_CLOCK_BALANCE = 15
export MCI_PORT_BUFFER        = BUFx4_ASAP7_75t_R

# Flat timing at the top reads a block's hold some 6 ps worse than it does
# alone, and the banks ask for 50 ps of hold at every corner. Extraction
# read the adder chains in u_raster and u_blend up to 24 ps slower than the
# global routes did, so setup repair keeps 20 ps in hand.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 20

# =============================================================================
# Routing
# =============================================================================

# The flow routes clock nets on any signal layer. On the global routes a
# trunk buffer of the top's tree then took 103 ps where the tree had been
# balanced with 50 at M5, and hold repair there added 5,000 buffers
# against 630 with the clock on the layers that the tree's estimate
# assumes.
export MCI_CLOCK_LAYERS = M5-M6
export PRE_GLOBAL_ROUTE_TCL  = $(MCI_FLOW)/route_reserve.tcl
# The global router stopped its rip-up of the top at 30 rounds with the
# overflow still falling; given 100 it took 64
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

export POST_GLOBAL_ROUTE_TCL = $(MCI_COMMON)/grt_reroute.tcl

# =============================================================================
# Finishing
# =============================================================================

# The stock report reads the SPEF for one corner only; the hook reads it for
# each and writes setup, hold, skew and slew by corner
export POST_FINAL_REPORT_TCL = $(MCI_COMMON)/final_corners.tcl

# -----------------------------------------------------------------------------
# config.mk  Top level flow settings, mci_top
# -----------------------------------------------------------------------------

MCI_ROOT          := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export MCI_FLOW   := $(MCI_ROOT)/flow/mci_top
export MCI_COMMON := $(MCI_ROOT)/flow/common

# =============================================================================
# Design and libraries
# =============================================================================

export DESIGN_NAME     = mci_top
export DESIGN_NICKNAME = mci_top
export PLATFORM        = asap7

# The base is built against the ECO's budgets, which equal the base's or
# are tighter (52 % on the fill read data inputs and the write outputs), so
# that the ECO starts from a layout that already meets them where its pins
# do not move; sign-off of the base keeps the base's own constraints
export SDC_FILE = $(MCI_ROOT)/constraints/mci_top_eco_func.sdc

# Same flavours as the partitions; RVT first keeps taps, ties and hold
# buffers in RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

# The partition's abstract and timing views come from its routed layout
MCI_PART_VIEWS ?= $(MCI_ROOT)/build/mci_part/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(MCI_PART_VIEWS)/mci_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Setup at SS and hold at SS and FF; the SRAM has only its typical view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(MCI_PART_VIEWS)/mci_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(MCI_PART_VIEWS)/mci_part_fast.lib

# The platform bars SDF* and ICG*, which scan and clock gating need, and its
# assignment comes after this file. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# =============================================================================
# Floorplan
# =============================================================================

# A row of four partitions, the strip to the north and the fabric corridor
# to the south. The strip is 90 um tall. At 60 um the global route
# overflowed on 88,000 gcell edges, mostly horizontal, where the node store
# and write buffers block M2 to M4 and the ECO band blocks M6, and the
# strip's horizontal wiring (956,000 um of half-perimeter) matched its
# derated tracks.
export DIE_AREA  = 0 0 547.56 291.33
export CORE_AREA = 2.16 2.16 545.40 289.17

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Functional flops become scan flops; reset synchronizers stay off the chains
export POST_FLOORPLAN_TCL = $(MCI_FLOW)/floorplan.tcl
export MCI_SCAN_ENABLE    = scan_en
export MCI_SCAN_EXCLUDE   = u_rst_*

# Pass-through stations are fenced at one and two thirds of the width
export MCI_CORRIDOR_HEIGHT = 16.2
export MCI_STATION_WIDTH   = 30

# =============================================================================
# Macros, taps and power grid
# =============================================================================

export MACRO_PLACEMENT_TCL  = $(MCI_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MCI_FLOW)/blockages.tcl

# Partition channels of 8 um, at most 12; the write buffers start 150 um
# from the west core edge, so that they straddle the end of the west third
export MCI_PART_CHANNEL  = 8
export MCI_PART_GAP      = 4
export MCI_STRIP_MIN     = 56
export MCI_RAM_CHANNEL   = 22
export MCI_NODE_BANKS    = *node_store*
export MCI_WRITE_BANKS   = u_write*
export MCI_WRITE_BANKS_X = 150

# Rows keep 4 um from a macro's sides, which empties the partition channels
# of rows; 22 um channels between facing SRAMs keep rows of 14 um, which
# still get taps
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

export TAPCELL_TCL  = $(MCI_COMMON)/tapcell.tcl
export PDN_TCL      = $(MCI_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MCI_FLOW)/eco_band.tcl

# 377 free M6 tracks plus the straps among them
export MCI_ECO_BAND_HEIGHT = 28

# =============================================================================
# Placement
# =============================================================================

# Horizontal pins share M4 and M6 so that the 290 pass-through pins fit the
# corridor's height; north pins on M5
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(MCI_FLOW)/pins.tcl

# Chains after the first global placement, spares after the second
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MCI_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(MCI_FLOW)/spares.tcl
export MCI_SCAN_CHAINS   = clk_core:16 clk_core:17 clk_apb:18 clk_fab:19
export MCI_SCAN_MUX_CELL = AO21x1_ASAP7_75t_R
export MCI_SYNC_FIRST    = *stage1*

export MCI_SPARE_CELL     = BUFx6f_ASAP7_75t_R
export MCI_SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

# The strip holds all of the top's own logic. At 0.70 the write lanes were
# packed to 90 to 98 % once the tree, repair and hold buffers were in, and
# 259 gcell edges there ended one track over the global route's reserve.
export PLACE_DENSITY = 0.60

# =============================================================================
# Clock tree
# =============================================================================

# Register clock pins are held under the kit's 60 ps clock-pin limit at the
# slow corner: a bound of 70 ps gave 71.6 ps there, and 55 left 13 pins in
# the write lanes at up to 63.2 ps after routing. A bound of 50 made the
# tree larger and left 27 pins there at up to 99 ps. So the tree is built
# to 55, the drivers of leaves over 45 ps on the placed estimate are made
# larger after it (one pin was then left at 62.5 ps; a bound of 40 swapped
# 926 drivers and cost 43 ps of setup), and those over 54 ps on the global
# routes before the last repair. Clock gates that drive registers with no
# tree below them are made larger in the same way: a ICGx3 in the write
# lanes drove 8 registers over 14 fF of wire and left 77.9 ps at SS.
# Skew is bounded, or the tree builder spends it on timing and port
# registers leave the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_slew 55 -max_skew 30
export MCI_CLOCK_LEAF_SLEW        = 45
export MCI_CLOCK_LEAF_SLEW_ROUTED = 54
export MCI_CLOCK_LEAF_SIZES       = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export MCI_CLOCK_GATE_SIZES       = ICGx1 ICGx2 ICGx3 ICGx4 ICGx5

# The strip SRAMs come off the clock before the tree and are fed from the
# register tree after it, one level above the nearest leaf, through a
# BUFx12f at the feed and one beside each SRAM, as in the partition. With
# one BUFx4 at a feed two levels up, their pins saw up to 147 ps of slew
# at SS; fed two levels up through both buffers, they were clocked 26 to
# 37 ps ahead of their registers' mean, and each feed then moves as in the
# partition. The partitions stay on, so the tree builder
# balances their clock pins against the insertion delay in their views.
# The reset bypasses get their own feed from the ports before the tree.
export PRE_CTS_TCL             = $(MCI_FLOW)/cts_prepare.tcl
export POST_CTS_TCL            = $(MCI_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export MCI_SDC                 = $(SDC_FILE)
export MCI_MACRO_CLOCK_MASTERS = fakeram_256x64
export MCI_MACRO_CLOCK_LEVELS  = 1
export MCI_MACRO_CLOCK_BUFFER  = BUFx12f_ASAP7_75t_R
export MCI_MACRO_CLOCK_DRIVER  = BUFx12f_ASAP7_75t_R
export MCI_MACRO_CLOCK_BALANCE = 15
export MCI_PORT_BUFFER         = BUFx4_ASAP7_75t_R
export MCI_RESET_PORTS         = rst_core_n rst_apb_n
export MCI_RESET_BYPASS        = u_rst_*.u_bypass
export MCI_RESET_BUFFER        = BUFx4_ASAP7_75t_R
export MCI_TEST_MODE           = scan_mode

# Chains stitched by placement crossed between branches of the tree at
# two thirds of their shift paths, and those took 11,500 of the 14,000 hold
# buffers. Once the tree is built, each clock's chains are reordered along
# it, flops of one leaf together, and checked again.
export MCI_SCAN_REORDER   = 1
export MCI_SCAN_REORDER_BIN   = 2
export MCI_SCAN_REORDER_LEVEL = 3
export MCI_SCAN_CHECK_TCL = $(MCI_FLOW)/scan_check.tcl

# The write channel's output registers are clocked no later than the mean
# register arrival, from which the port budgets count: behind a clock gate
# they came 89 ps after it, which the ECO's 52 % cannot spare. Their own
# leaves move up the tree while they are later.
export MCI_OUTPUT_CLOCK_PORTS  = wr_*
export MCI_OUTPUT_CLOCK        = clk_core
export MCI_OUTPUT_CLOCK_BUDGET = 0

# Raised all at once, three of the seven leaves stood 44 ps before the mean
# arrival on the placed estimate, and sign-off read their registers 44.0 ps
# before it in the base and 46.5 ps in the ECO revision, against its port
# register bar of 44.4 ps. A raised leaf whose earliest register would stand
# more than 30 ps before the mean is put back; the write outputs' worst
# path starts at a later leaf that the raise cannot reach.
export MCI_PORT_CLOCK_FLOOR = 30

# The capture registers of the fill read data and node inputs, whose
# minimum delay is 0, took 1,400 hold buffers. They are held at the mean
# arrival in the same way; at the tree they stood 0.5 ps before it, and
# their misses came from the clock's routes (see the clock layers below).
export MCI_INPUT_CLOCK_PORTS  = fill_rdata* node_tdata*
export MCI_INPUT_CLOCK_BUDGET = 0

# Two small buffers in series at each partition's scan_en pin: flat timing
# read hold there 8 ps worse than the partition's view did, and 3.7 ps
# short at FF with sign-off's parasitics
export MCI_BLOCK_SCAN_DELAY = BUFx2_ASAP7_75t_R 2

# Setup after extraction can read up to 24 ps worse than on the global
# routes. Hold keeps 8 ps in hand: with the chains along the tree and the
# clock on its own layers, the route stage's repair on the extracted
# layout mends what extraction takes off, and at 15 ps the last pass of
# the tree's repair padded 9,000 endpoints that met.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 20

# =============================================================================
# Routing
# =============================================================================

# The flow routes clock nets on any signal layer. On the global routes a
# trunk buffer of the top's tree then took 103 ps where the tree had been
# balanced with 50 at M5, and hold repair there added 5,000 buffers
# against 630 with the clock on the layers that the tree's estimate
# assumes.
export MCI_CLOCK_LAYERS = M5-M7
export PRE_GLOBAL_ROUTE_TCL  = $(MCI_FLOW)/route_prepare.tcl
# The global router stopped its rip-up of the top at 30 rounds with the
# overflow still falling; given 100 it took 64
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

export POST_GLOBAL_ROUTE_TCL = $(MCI_FLOW)/global_route.tcl
export MCI_GRT_REPAIR          = 0
export SKIP_INCREMENTAL_REPAIR = 1

# Input ports that lost their buffer in the repairs get one back; then
# setup, hold (to a margin of 5 ps) and the electrical limits are repaired
# on the extracted routed layout, in up to three rounds that route and
# extract again
export POST_DETAIL_ROUTE_TCL = $(MCI_FLOW)/route_repair.tcl
export MCI_ROUTE_HOLD_MARGIN = 5
export MCI_ROUTE_REPAIR_ROUNDS = 3
export MCI_ROUTE_SETUP_MARGIN  = 10
export MCI_ROUTE_PORT_BUFFER = BUFx4_ASAP7_75t_R
export MCI_ROUTE_PORT_HOLD_CLOCK  = clk_core
export MCI_ROUTE_PORT_HOLD_PORTS  = node_* fill_r* fill_arready wr_awready wr_wready wr_bvalid wr_bresp*
export MCI_ROUTE_PORT_HOLD_MARGIN = 8

# Leaf nets of the tree may take any layer, and in the write lanes one
# leaf was routed around the lane on M3 and M4: its far clock pins read
# 61 ps at SS against the kit's 60 ps, with 42 ps at its BUFx16f. Where a
# register clock pin reads over MCI_ROUTE_CLOCK_SLEW ps on the extraction,
# its leaf is split in two at the same depth (clock_split.tcl), ahead of
# the repair and once more after it
export MCI_ROUTE_CLOCK_SLEW = 56

# =============================================================================
# Finishing
# =============================================================================

# The partition's GDS goes into the merge, and the fakeram cells stay empty
export ADDITIONAL_GDS = $(MCI_ROOT)/build/mci_part/mci_part.gds

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report
export PRE_FINAL_REPORT_TCL  = $(MCI_FLOW)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(MCI_COMMON)/final_corners.tcl

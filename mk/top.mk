# -----------------------------------------------------------------------------
# top.mk  Top level picture and the flow in order
# -----------------------------------------------------------------------------

.PHONY: picture-mci_top flow-mci_top picture-routed-mci_top final-mci_top

# The write channel's output registers keep their enables as multiplexers
# and hang on the register tree, with no clock gate ahead of them. Behind
# a gate they were clocked 89 ps after the mean register arrival that the
# port budgets count from, which the ECO's 52 % output delay cannot spare
# (run record of the write channel ECO trial, section 3).
mci_top_UNGATED = u_write.w_pixel_q* u_write.aw_address_q* u_write.wr_wlast*

# Enables of fewer than 20 bits keep their multiplexer. With gates from
# eight bits up, 680 gates over 4,760 bits each grew a small tree, the
# clock nets made 22 % of the nets through the top's overflowing gcell
# edges over the write lanes, and 352 edges ended over the reserve. From
# 20 bits up, 250 gates are left and 127 edges. From 32 bits up the
# multiplexers took the top to 55,121 cells, over the 54,000 that
# sign-off's size check allows (run record of the base's closure layouts).
mci_top_CLOCK_GATING_MIN_BITS = 20

# Placed top as a PNG, from its DEF, in openroad without a display
picture-mci_top: FORCE
	@mkdir -p $(BUILD)/flowtop
	QT_QPA_PLATFORM=offscreen \
	MCI_PICTURE_DEF=$(call placed_def,mci_top) \
	MCI_PICTURE_LEFS="$(call level_lefs,mci_top)" \
	MCI_PICTURE=$(BUILD)/flowtop/mci_top_place.png \
	MCI_PICTURE_RESOLUTION=0.25 \
	openroad -no_init -exit flow/common/layout_picture.tcl > $(BUILD)/flowtop/picture.log 2>&1 \
	  || (tail -20 $(BUILD)/flowtop/picture.log; exit 1)

# Synthesis through placement, then the reports and the early sign-off. The
# partition's views must be there first (placed-views-mci_part). Timing is
# read after placement and again after the optional timing repair on it.
flow-mci_top:
	$(MAKE) synth-mci_top
	$(MAKE) layout-mci_top
	$(MAKE) layout-mci_top LAYOUT_STAGE=do-3_6_place_repair_timing
	$(MAKE) export-mci_top
	$(MAKE) timing-mci_top
	$(MAKE) timing-mci_top TIMING_STAGE=3_6_place_repair_timing
	$(MAKE) picture-mci_top
	$(MAKE) test-scan-check-mci_top
	$(MAKE) early-mci_top

# Routed top as a PNG, small enough for the run record. The ECO band is no
# DEF object, so its place comes from the flow settings.
TOP_PICTURE ?= $(BUILD)/flowtop2/mci_top_layout.png

picture-routed-mci_top: FORCE
	@mkdir -p $(dir $(TOP_PICTURE))
	python3 scripts/layout_picture.py --def $(BUILD)/mci_top/mci_top.def \
	  --lef $(call level_lefs,mci_top) --config flow/mci_top/config.mk \
	  --width 1000 --out $(TOP_PICTURE)

# Synthesis to GDS, the sign-off files, the picture and the run times, then
# the checks of the routed top and the flat timing over the partitions. The
# checks come last and all run, so that a miss stops none of the files.
final-mci_top:
	$(MAKE) synth-mci_top
	$(MAKE) layout-mci_top LAYOUT_STAGE=finish
	$(MAKE) export-mci_top
	$(MAKE) export-final-mci_top
	$(MAKE) picture-routed-mci_top
	$(MAKE) stage-times-mci_top
	$(MAKE) -k equiv-routed-mci_top check-route-mci_top flat-timing-mci_top

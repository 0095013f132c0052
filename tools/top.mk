# -----------------------------------------------------------------------------
# top.mk  Top level bindings, partition views and reports
# -----------------------------------------------------------------------------

# The partition is a hardened block: gatesyn keeps it as a black box timed by
# its slow view, and laypnr places it from its abstract
MCI_PART_VIEWS     ?= $(BUILD)/mci_top/part_views
mci_top_BLACKBOXES  = mci_part
mci_top_CLOCK_GATING = 1
mci_top_MACRO_LIBS  = $(MCI_PART_VIEWS)/mci_part_slow.lib
mci_top_MACRO_LEFS  = $(MCI_PART_VIEWS)/mci_part.lef

# Cell libraries of one corner (SS, TT or FF), every flavour
corner_libs = $(foreach vt,LVT RVT SLVT,\
                $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

.PHONY: placed-views-mci_part timing-mci_top test-scan-check-mci_top

# =============================================================================
# Partition views
# =============================================================================

# From the partition's placed database, one laypnr session a corner, with
# the partition's SDC less its set_driving_cell lines (write_timing_model
# would count the driver into every arc). The routed partition's own views
# replace these once it exists.
part_db = $(call orfs_results,mci_part)/3_place.odb

part_view = MCI_VIEW_LIBS="$(call corner_libs,$(2)) $(NLDM)/fakeram7_128x64.lib" \
            MCI_VIEW_DB=$(part_db) \
            MCI_VIEW_SDC=$(MCI_PART_VIEWS)/mci_part_views.sdc \
            MCI_VIEW_CORNER=$(1) \
            MCI_VIEW_OUT=$(MCI_PART_VIEWS) \
            PLATFORM_DIR=$(PLATFORM_DIR) \
            $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/mci_top/part_views.tcl \
              > $(MCI_PART_VIEWS)/$(1).log 2>&1 || (tail -20 $(MCI_PART_VIEWS)/$(1).log; exit 1)

placed-views-mci_part: FORCE
	@test -f $(part_db) || (echo "placed-views-mci_part: place the partition first"; exit 1)
	@mkdir -p $(MCI_PART_VIEWS)
	grep -v '^set_driving_cell' constraints/mci_part_func.sdc > $(MCI_PART_VIEWS)/mci_part_views.sdc
	$(call part_view,slow,SS)
	$(call part_view,typical,TT)
	$(call part_view,fast,FF)

# =============================================================================
# Placed timing
# =============================================================================

# Setup and hold of the placed top at SS, with the partitions by their view;
# TIMING_STAGE names the saved stage (3_6_place_repair_timing after repair)
TIMING_STAGE ?= 3_place

timing-mci_top: FORCE
	@mkdir -p $(BUILD)/mci_top/timing
	MCI_REPORT_LIBS="$(call corner_libs,SS) $(NLDM)/fakeram_256x64.lib $(mci_top_MACRO_LIBS)" \
	MCI_REPORT_DB=$(call orfs_results,mci_top)/$(TIMING_STAGE).odb \
	MCI_REPORT_SDC=constraints/mci_top_func.sdc \
	MCI_REPORT_OUT=$(BUILD)/mci_top/timing/$(TIMING_STAGE)_ss \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/mci_top/timing.tcl \
	  > $(BUILD)/mci_top/timing/$(TIMING_STAGE)_ss.log 2>&1 || (tail -20 $(BUILD)/mci_top/timing/$(TIMING_STAGE)_ss.log; exit 1)
	@cat $(BUILD)/mci_top/timing/$(TIMING_STAGE)_ss.wns $(BUILD)/mci_top/timing/$(TIMING_STAGE)_ss.tns

# =============================================================================
# Checker test
# =============================================================================

# scan_check.tcl must stop on a chain that mixes clocks
test-scan-check-mci_top: FORCE
	@mkdir -p $(BUILD)/flowtop
	MCI_CHECK_DB=$(call orfs_results,mci_top)/3_place.odb \
	MCI_FLOW=flow/mci_top \
	MCI_SCAN_CHAINS="clk_core:16 clk_core:17 clk_apb:18 clk_fab:19" \
	MCI_SYNC_FIRST="*stage1*" \
	REPORTS_DIR=$(BUILD)/flowtop \
	$(LAYPNR) -exit -no_splash tests/scan_check_bad.tcl

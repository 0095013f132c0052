# -----------------------------------------------------------------------------
# top.mk  Top level bindings, partition views and reports
# -----------------------------------------------------------------------------

# The partition is a hardened block: gatesyn keeps it as a black box timed by
# its slow view, and laypnr places it from its abstract. The routed
# partition's views are the default. The placed ones have a folder of their
# own, so that writing them never replaces the routed set, and they stand
# in only where the partition has not been routed, as in a fresh CI build.
ROUTED_PART_VIEWS  := $(BUILD)/mci_part/views
PLACED_PART_VIEWS  ?= $(BUILD)/mci_top/part_views
MCI_PART_VIEWS     ?= $(if $(wildcard $(ROUTED_PART_VIEWS)/mci_part.lef),$(ROUTED_PART_VIEWS),$(PLACED_PART_VIEWS))
mci_top_BLACKBOXES  = mci_part
mci_top_CLOCK_GATING = 1
mci_top_MACRO_LIBS  = $(MCI_PART_VIEWS)/mci_part_slow.lib
mci_top_MACRO_LEFS  = $(MCI_PART_VIEWS)/mci_part.lef
# eqcheck at the top: both resets named, held for the 8 ticks after which
# no more registers are set; the inferred clock gates read as enables; the
# control rule off for the three clocks (tools/flow.mk says why)
mci_top_EQ_RESET        = rst_core_n:0 rst_apb_n:0
mci_top_EQ_RESET_CYCLES = 8
mci_top_EQ_CLOCK_GATES  = as_enables
mci_top_EQ_CONTROL_RULE = off
mci_top_LAYOUT_INPUTS = $(MCI_PART_VIEWS)/mci_part.lef $(MCI_PART_VIEWS)/mci_part_slow.lib \
                        $(MCI_PART_VIEWS)/mci_part_fast.lib $(BUILD)/mci_part/mci_part.gds

# Cell libraries of one corner (SS, TT or FF), every flavour
corner_libs = $(foreach vt,LVT RVT SLVT,\
                $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

.PHONY: placed-views-mci_part timing-mci_top test-scan-check-mci_top flat-timing-mci_top test-flat-timing

# =============================================================================
# Partition views
# =============================================================================

# From the partition's placed database, one laypnr session a corner, with
# the partition's SDC less its set_driving_cell lines (write_timing_model
# would count the driver into every arc). They serve a top started before
# the partition is routed, with MCI_PART_VIEWS=$(PLACED_PART_VIEWS).
part_db = $(call orfs_results,mci_part)/3_place.odb

part_view = MCI_VIEW_LIBS="$(call corner_libs,$(2)) $(NLDM)/fakeram7_128x64.lib" \
            MCI_VIEW_DB=$(part_db) \
            MCI_VIEW_SDC=$(PLACED_PART_VIEWS)/mci_part_views.sdc \
            MCI_VIEW_CORNER=$(1) \
            MCI_VIEW_OUT=$(PLACED_PART_VIEWS) \
            PLATFORM_DIR=$(PLATFORM_DIR) \
            $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/mci_top/part_views.tcl \
              > $(PLACED_PART_VIEWS)/$(1).log 2>&1 || (tail -20 $(PLACED_PART_VIEWS)/$(1).log; exit 1)

placed-views-mci_part: FORCE
	@test -f $(part_db) || (echo "placed-views-mci_part: place the partition first"; exit 1)
	@mkdir -p $(PLACED_PART_VIEWS)
	grep -v '^set_driving_cell' constraints/mci_part_func.sdc > $(PLACED_PART_VIEWS)/mci_part_views.sdc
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

# =============================================================================
# Flat timing
# =============================================================================

# Both levels' final netlists, the top's parasitics and the partition's for
# each copy by instance path, one laypnr session a mode and corner. CORNER
# in a SPEF path stands for SS or FF, as in sign-off's parasitics/CORNER.spef.
# Paths between registers and paths at the top's ports are judged, the
# latter against the mean clock arrival of the top's own registers. An
# optional sixth argument of flat_session replaces the mode's SDC, and
# FLAT_SDC_STEM names another revision's SDCs.
FLAT_TOP_NETLIST  ?= $(BUILD)/mci_top/mci_top_final.v
FLAT_PART_NETLIST ?= $(BUILD)/mci_part/mci_part_final.v
FLAT_TOP_SPEF     ?= $(call orfs_results,mci_top)/6_final.spef
FLAT_PART_SPEF    ?= $(call orfs_results,mci_part)/6_final.spef
FLAT_OUT          ?= $(BUILD)/mci_top/flat
FLAT_SDC_STEM     ?= constraints/mci_top

flat_session = MCI_FLAT_CORNER=$(1) MCI_FLAT_MODE=$(2) \
               MCI_FLAT_LIBS="$(call corner_libs,$(1)) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib" \
               MCI_FLAT_TOP=mci_top \
               MCI_FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
               MCI_FLAT_BLOCK_NETLIST=$(FLAT_PART_NETLIST) \
               MCI_FLAT_INSTANCES="u_part0 u_part1 u_part2 u_part3" \
               MCI_FLAT_TYPICAL_ONLY=fakeram7_128x64 \
               MCI_FLAT_SDC=$(or $(6),$(FLAT_SDC_STEM)_$(2).sdc) \
               MCI_FLAT_TOP_SPEF=$(subst CORNER,$(1),$(3)) \
               MCI_FLAT_BLOCK_SPEF=$(subst CORNER,$(1),$(4)) \
               MCI_FLAT_OUT=$(5)/$(2)_$(1) \
               $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/flat_timing.tcl \
                 > $(5)/$(2)_$(1).log 2>&1 || { tail -5 $(5)/$(2)_$(1).log; exit 1; }

flat-timing-mci_top: FORCE
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.ports
	$(call flat_session,SS,func,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_OUT))
	$(call flat_session,SS,shift,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_OUT))
	$(call flat_session,FF,func,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_OUT))
	$(call flat_session,FF,shift,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_OUT))
	python3 scripts/flat_timing_summary.py $(FLAT_OUT)

# A missing SPEF, a partition SPEF with every tenth net left out, an SDC
# that takes no reference register from at_mean_arrival, a report without
# its hold line or its port references, a port list with a negative slack
# and one without its port section must each stop the flat timing
FLAT_BAD = $(BUILD)/flowtop2/flat_bad
FLAT_BAD_REPORT = corner SS\nmode func\nsetup_wns 1.00\nsetup_tns 0.00\nhold_wns 1.00\nhold_tns 0.00\n
FLAT_BAD_REFERENCE = reference clk_core u_ctrl.q/CLK 600.00 600.00 580.00\n

test-flat-timing: FORCE
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	! $(call flat_session,SS,func,$(FLAT_TOP_SPEF),$(FLAT_BAD)/none.spef,$(FLAT_BAD))
	grep -q 'flat_timing: no file' $(FLAT_BAD)/func_SS.log
	awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(subst CORNER,SS,$(FLAT_PART_SPEF)) > $(FLAT_BAD)/part_cut.spef
	! $(call flat_session,SS,func,$(FLAT_TOP_SPEF),$(FLAT_BAD)/part_cut.spef,$(FLAT_BAD))
	grep -q 'drivers without parasitics' $(FLAT_BAD)/func_SS.log
	sed 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/mci_top_func.sdc > $(FLAT_BAD)/mci_top_func.sdc
	! $(call flat_session,SS,func,$(FLAT_TOP_SPEF),$(FLAT_PART_SPEF),$(FLAT_BAD),$(FLAT_BAD)/mci_top_func.sdc)
	grep -q 'took no port reference' $(FLAT_BAD)/func_SS.log
	printf 'corner SS\nmode func\nsetup_wns 1.00\nsetup_tns 0.00\nhold_tns 0.00\n$(FLAT_BAD_REFERENCE)' > $(FLAT_BAD)/func_SS.rpt
	printf 'node_tvalid input clk_core 5.00 3.00\n' > $(FLAT_BAD)/func_SS.ports
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 2
	printf '$(FLAT_BAD_REPORT)' > $(FLAT_BAD)/func_SS.rpt
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 2
	printf '$(FLAT_BAD_REPORT)$(FLAT_BAD_REFERENCE)' > $(FLAT_BAD)/func_SS.rpt
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS
	printf 'node_tvalid input clk_core -5.00 3.00\nnode_tready output clk_core 7.00 2.00\n' > $(FLAT_BAD)/func_SS.ports
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 1
	printf 'node_tvalid input clk_core 5.00 3.00\nnode_tready output clk_core 7.00 -2.00\n' > $(FLAT_BAD)/func_SS.ports
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 1
	rm $(FLAT_BAD)/func_SS.ports
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 2
	: > $(FLAT_BAD)/func_SS.ports
	python3 scripts/flat_timing_summary.py $(FLAT_BAD) --modes func --corners SS; test $$? -eq 2
	@echo "test-flat-timing: PASS"

# =============================================================================
# Hold buffers by cause
# =============================================================================

# CENSUS_DB names another routed database, such as the release's
CENSUS_DB ?= $(call orfs_results,$*)/6_final.odb

hold-census-%: FORCE
	@mkdir -p $(BUILD)/$*/census
	MCI_CENSUS_DB=$(CENSUS_DB) MCI_CENSUS_OUT=$(BUILD)/$*/census/hold.rpt \
	$(LAYPNR) -exit -no_splash flow/common/hold_census.tcl \
	  > $(BUILD)/$*/census/hold.log 2>&1 || (tail -20 $(BUILD)/$*/census/hold.log; exit 1)
	@cat $(BUILD)/$*/census/hold.rpt

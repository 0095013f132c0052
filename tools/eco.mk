# -----------------------------------------------------------------------------
# eco.mk  Write channel ECO of mci_top on the router
# -----------------------------------------------------------------------------

# The stages run on a copy of the base's routed database, each in a router
# session of its own, and save a database each in ECO_DIR
ECO_DIR     ?= $(BUILD)/mci_top_eco
ECO_BASE_DB ?= $(call orfs_results,mci_top)/6_final.odb
ECO_STAGES  := 1_open 2_pins 3_repair 4_route 4_hold 5_finish

# The GDS is streamed by the flow's own merge, as a variant of the top's
# layout, so that the partitions' GDS goes in as in the base
eco_results = $(abspath $(BUILD))/mci_top/results/asap7/mci_top/eco

eco_fill_cells = $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# Cells barred and repair margins as in the base flow's settings
# (DONT_USE_CELLS, SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN)
eco_env = MCI_FLOW=$(ROOT)/flow/mci_top \
          MCI_ECO_DIR=$(abspath $(ECO_DIR)) \
          MCI_ECO_BASE_DB=$(abspath $(ECO_DIR))/base.odb \
          MCI_ECO_SDC=$(ROOT)/constraints/mci_top_eco_func.sdc \
          MCI_ECO_SLOW_LIBS="$(call corner_libs,SS) $(NLDM)/fakeram_256x64.lib $(MCI_PART_VIEWS)/mci_part_slow.lib" \
          MCI_ECO_FAST_LIBS="$(call corner_libs,FF) $(NLDM)/fakeram_256x64.lib $(MCI_PART_VIEWS)/mci_part_fast.lib" \
          MCI_ECO_CLOCK_PORTS="clk_core clk_fab clk_apb" \
          MCI_PIN_ORDER=$(ROOT)/flow/mci_top/eco/pin_order.txt \
          MCI_PIN_MOVE='wr_*' \
          MCI_ECO_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*" \
          MCI_ECO_SETUP_MARGIN=20 \
          MCI_ECO_HOLD_MARGIN=15 \
          MCI_ECO_FILL_HOLD_MARGIN=6 \
          MCI_ECO_FILL_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
          MCI_ECO_FILL_CELLS="$(eco_fill_cells)" \
          MCI_ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
          PLATFORM_DIR=$(PLATFORM_DIR)

eco_session = $(eco_env) $(2) $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/mci_top/eco/$(1).tcl \
                > $(ECO_DIR)/$(3).log 2>&1 || { tail -20 $(ECO_DIR)/$(3).log; exit 1; }

.PHONY: eco-mci_top eco-equiv $(addprefix eco-,$(ECO_STAGES)) eco-6_gds eco-report-base eco-report-3_repair eco-report-5_finish test-clock-network

# =============================================================================
# Stages
# =============================================================================

eco-1_open: FORCE
	@test -f $(ECO_BASE_DB) || (echo "eco: no base database $(ECO_BASE_DB)"; exit 1)
	@mkdir -p $(ECO_DIR)
	cp $(ECO_BASE_DB) $(ECO_DIR)/base.odb
	@$(call eco_session,1_open,,1_open)

eco-2_pins eco-3_repair eco-4_route eco-5_finish: eco-%: FORCE
	@$(call eco_session,$*,,$*)

# The fill read data's hold at FF is judged with the fast corner alone
eco-4_hold: FORCE
	@$(call eco_session,4_hold,MCI_ECO_REPORT_CORNER=fast,4_hold)

eco-6_gds: FORCE
	@test -s $(ECO_DIR)/mci_top_eco.def || (echo "eco-6_gds: no ECO DEF, run eco-5_finish first"; exit 1)
	rm -rf $(eco_results) && mkdir -p $(eco_results) $(abspath $(BUILD))/mci_top/logs/asap7/mci_top/eco
	cp $(ECO_DIR)/mci_top_eco.def $(eco_results)/6_final.def
	$(call orfs_make,mci_top) FLOW_VARIANT=eco do-gds > $(ECO_DIR)/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_gds.log; exit 1; }
	cp $(eco_results)/6_final.gds $(ECO_DIR)/mci_top_eco.gds

# Timing of a saved stage in both modes, at SS and FF: global-route
# estimates after repair, the flow's extraction after the detailed route,
# and the base's own extraction for the base under the ECO's constraints
eco_spef_3_repair =
eco_spef_5_finish = $(abspath $(ECO_DIR))/5_final.spef
eco_db_5_finish   = 5_final
eco_spef_base     = $(call orfs_results,mci_top)/6_final.spef

eco_report = $(call eco_session,report_mode,\
               MCI_ECO_REPORT_STAGE=$(or $(eco_db_$(1)),$(1)) MCI_ECO_REPORT_MODE=$(2) \
               MCI_ECO_REPORT_CORNER=$(3) \
               MCI_ECO_REPORT_SDC=$(ROOT)/constraints/mci_top_eco_$(2).sdc \
               MCI_ECO_REPORT_SPEF="$(eco_spef_$(1))",report_$(1)_$(2)_$(3))

# One session a mode and corner: the output delays read their reference
# pins' arrivals of the one corner loaded
eco-report-base eco-report-3_repair eco-report-5_finish: eco-report-%: FORCE
	@$(call eco_report,$*,func,slow)
	@$(call eco_report,$*,func,fast)
	@$(call eco_report,$*,shift,slow)
	@$(call eco_report,$*,shift,fast)

# The routed ECO's netlist against the RTL, with the base's synthesis
# stages as hints
eco-equiv: FORCE
	MCI_EXPORT_DB=$(abspath $(ECO_DIR))/5_final.odb \
	MCI_EXPORT_STEM=$(abspath $(ECO_DIR))/mci_top_eco_routed \
	MCI_EXPORT_DROP_PORTS="scan_out*" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/export.tcl \
	  > $(ECO_DIR)/export.log 2>&1 || (tail -20 $(ECO_DIR)/export.log; exit 1)
	$(MAKE) --no-print-directory equiv-mci_top EQ_NETLIST=$(ECO_DIR)/mci_top_eco_routed_eq.v EQ_SUFFIX=_eco

eco-mci_top:
	$(MAKE) eco-1_open
	$(MAKE) eco-2_pins
	$(MAKE) eco-3_repair
	$(MAKE) eco-4_route
	$(MAKE) eco-4_hold
	$(MAKE) eco-5_finish
	$(MAKE) eco-6_gds
	$(MAKE) eco-report-5_finish
	$(MAKE) eco-clock-compare

# =============================================================================
# Checker test
# =============================================================================

# One clock buffer of the ECO's database one size up must show as a
# difference against the base
test-clock-network: FORCE
	@$(call eco_session,clock_resized,,clock_resized)
	! python3 scripts/clock_network.py $(ECO_DIR)/clock_base.txt $(ECO_DIR)/clock_resized.txt
	@echo "test-clock-network: PASS"

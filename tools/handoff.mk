# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views written by laypnr, one session a corner
# -----------------------------------------------------------------------------

# Top level: timing view at each corner from the routed database and the
# sign-off parasitics, then its abstract and netlists. Partition: its
# netlists; its abstract and timing views are those that the top read.
handoff_db = $(if $(filter mci_top,$(1)),$(HANDOFF_TOP_DB),$(call orfs_results,$(1))/6_final.odb)
handoff_run = $(if $(filter mci_top,$(1)),$(HANDOFF_TOP_RUN),$(1))

handoff_session = MCI_HANDOFF_PARTS="$(2)" MCI_HANDOFF_NAME=$(1) MCI_HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
                  MCI_HANDOFF_DB=$(call handoff_db,$(1)) \
                  MCI_HANDOFF_LIBS="$(3)" MCI_HANDOFF_CORNER=$(4) \
                  MCI_HANDOFF_SDC=$(HANDOFF_DIR)/work/$(1)_views.sdc \
                  MCI_HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/parasitics/$(5).spef \
                  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/handoff_views.tcl \
                    > $(HANDOFF_DIR)/work/$(1)_$(or $(4),layout).log 2>&1 \
                    || { tail -20 $(HANDOFF_DIR)/work/$(1)_$(or $(4),layout).log; exit 1; }

handoff_top_libs = $(call corner_libs,$(1)) $(NLDM)/fakeram_256x64.lib $(MCI_PART_VIEWS)/mci_part_$(2).lib

handoff-views: FORCE
	@mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	grep -v '^set_driving_cell' $(HANDOFF_TOP_SDC)_func.sdc > $(HANDOFF_DIR)/work/mci_top_views.sdc
	@$(call handoff_session,mci_top,model,$(call handoff_top_libs,SS,slow),slow,SS)
	@$(call handoff_session,mci_top,model,$(call handoff_top_libs,TT,typical),typical,TT)
	@$(call handoff_session,mci_top,model,$(call handoff_top_libs,FF,fast),fast,FF)
	@$(call handoff_session,mci_top,lef netlist,,,)
	@$(call handoff_session,mci_part,netlist,,,)

# -----------------------------------------------------------------------------
# flow.mk  Synthesis, layout and equivalence rules for each level
# -----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

ROOT    ?= $(CURDIR)
BUILD   ?= build
THREADS ?= 4

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM

empty :=
space := $(empty) $(empty)
comma := ,
commas = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Top, RTL and SDC of a level, from designs/LEVEL.json
design_field = $(shell python3 $(ROOT)/scripts/design_field.py $(ROOT)/designs/$(1).json $(2))

# Kit macros named in the design's "macros", plus LEVEL_MACRO_LIBS and
# LEVEL_MACRO_LEFS for hardened blocks
macro_libs = $(wildcard $(foreach m,$(call design_field,$(1),macros),$(NLDM)/$(m).lib)) $($(1)_MACRO_LIBS)
macro_lefs = $(wildcard $(foreach m,$(call design_field,$(1),macros),$(PLATFORM_DIR)/lef/$(m).lef)) $($(1)_MACRO_LEFS)

# Slow-corner cell libraries, as tools/synth.tcl reads them
slow_libs = $(foreach vt,LVT RVT SLVT,\
              $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: FORCE
FORCE:

# =============================================================================
# Synthesis
# =============================================================================

synth-%: FORCE
	@mkdir -p $(BUILD)/$*/synth
	rm -f $(BUILD)/$*/synth/record.json
	SYNTH_TOP=$(call design_field,$*,top) \
	SYNTH_RTL="$(call design_field,$*,files)" \
	SYNTH_SDC=$(call design_field,$*,flow sdc 0) \
	SYNTH_OUT=$(BUILD)/$*/synth \
	SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	SYNTH_MACRO_LEFS="$(call macro_lefs,$*)" \
	SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_CLOCK_GATING=$(or $($*_CLOCK_GATING),0) \
	SYNTH_UNGATED="$($*_UNGATED)" \
	SYNTH_CLOCK_GATING_MIN_BITS=$($*_CLOCK_GATING_MIN_BITS) \
	SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(GATESYN) --run-record $(BUILD)/$*/synth/record.json tools/synth.tcl \
	  > $(BUILD)/$*/synth/gatesyn.log 2>&1 || (tail -20 $(BUILD)/$*/synth/gatesyn.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(BUILD)/$*/synth/gatesyn.log

# =============================================================================
# Layout
# =============================================================================

# The ORFS flow on the router, from the synthesized netlist. A new netlist or
# SDC renews 1_synth.odb first; make then redoes only the stages behind it.
# The flow's own make goes by dates, so a change in the content of the
# level's flow scripts (the files in its folder, not the ECO's subfolder) and settings, the common hooks or LEVEL_LAYOUT_INPUTS
# (the partition's views at the top) restarts the layout: 1_synth.odb is
# made again, since it holds the LEF masters, the partition's among them.
# LAYOUT_STAGE picks the flow target (place by default, or a do-STAGE step).
LAYOUT_STAGE ?= place

# The common scripts that the layout runs; pictures, views, exports and flat
# timing read a finished layout and restart nothing
layout_common = $(filter-out flow/common/layout_picture.tcl flow/common/block_views.tcl \
                  flow/common/export.tcl flow/common/flat_timing.tcl flow/common/clock_pins.tcl \
                  flow/common/output_delay.tcl flow/common/handoff_views.tcl \
                  flow/common/port_budgets.tcl flow/common/hold_census.tcl flow/common/handoff_sdc.tcl,$(wildcard flow/common/*))

orfs_results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base
orfs_make    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
                 WORK_HOME=$(abspath $(BUILD))/$(1) \
                 OPENROAD_EXE=$(LAYPNR) \
                 NUM_CORES=$(THREADS) \
                 SYNTH_NETLIST_FILES=$(abspath $(BUILD))/$(1)/synth/$(1).v

layout-%: FORCE
	@test -f $(BUILD)/$*/synth/$*.v || (echo "layout-$*: run synth-$* first"; exit 1)
	@mkdir -p $(call orfs_results,$*)
	if ! cmp -s $(BUILD)/$*/synth/$*.v $(call orfs_results,$*)/1_2_yosys.v || \
	   ! cmp -s $(call design_field,$*,flow sdc 0) $(call orfs_results,$*)/1_2_yosys.sdc; then \
	  cp $(BUILD)/$*/synth/$*.v $(call orfs_results,$*)/1_2_yosys.v && \
	  cp $(call design_field,$*,flow sdc 0) $(call orfs_results,$*)/1_2_yosys.sdc && \
	  $(call orfs_make,$*) do-1_synth; \
	fi
	@sum=$$(cat $$(find flow/$*/ -maxdepth 1 -type f | sort) $(layout_common) $(wildcard $($*_LAYOUT_INPUTS)) | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $(call orfs_results,$*)/layout_inputs.sha256 2>/dev/null)" ]; then \
	  echo "layout-$*: the flow's scripts, settings or views changed; the layout restarts at the floorplan"; \
	  $(call orfs_make,$*) do-1_synth && \
	  echo $$sum > $(call orfs_results,$*)/layout_inputs.sha256; \
	fi
	$(call orfs_make,$*) \
	  -o $(call orfs_results,$*)/1_2_yosys.v \
	  -o $(call orfs_results,$*)/1_2_yosys.sdc \
	  $(LAYOUT_STAGE)

# DEF and netlists of the placed design, for the checks and for eqcheck
export-%: FORCE
	MCI_EXPORT_DB=$(call orfs_results,$*)/3_place.odb \
	MCI_EXPORT_STEM=$(abspath $(BUILD))/$*/$*_place \
	MCI_EXPORT_DROP_PORTS="scan_out*" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/export.tcl \
	  > $(BUILD)/$*/export.log 2>&1 || (tail -20 $(BUILD)/$*/export.log; exit 1)

# =============================================================================
# Equivalence
# =============================================================================

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# build folder with the inputs one level down. Scan is held off, and the
# scan outputs, which the RTL ties low, are taken off both sides.
# EQ_NETLIST and EQ_SUFFIX prove another netlist of the level, such as the
# routed ECO's, in a folder of its own
#
# Keys that let something off (* in eqcheck --help), and why each is given:
# - mode: replace, since registers are free (merged and gated by synthesis),
#   and each power-up of the netlist need only act as one of the RTL.
# - coarse_cells: true, since the reference is gatesyn ref's word-level print.
# - constants: scan_en is held at 0, since the proof is of functional mode.
# - reset_cycles (LEVEL_EQ_RESET, LEVEL_EQ_RESET_CYCLES): the named reset is
#   held for so many ticks that every register it reaches is set, since
#   registers without a reset power up in any state in both designs.
# - clock_gates: as_enables (LEVEL_EQ_CLOCK_GATES), since the level's clock
#   gates were inferred from enables of the RTL, as gatesyn's write_hints
#   says the job needs.
# - control_rule: off (LEVEL_EQ_CONTROL_RULE), since with several clocks the
#   rule keeps the synthesis ladder from use; pulses on clocks and resets and
#   the clock crossings are then not checked here, but by timing and signoff.
# - golden_x: dont_care (LEVEL_EQ_GOLDEN_X), where the RTL leaves a value
#   open (x) that the netlist may fill as it likes, since under free the
#   netlist has to agree with every value of that x. The x lines of the
#   reference's findings (findings.txt) are printed with each run.
# A level that sets none of these proves what the partition does.
eq_dir = $(realpath $(BUILD))/$(1)/eqcheck$(EQ_SUFFIX)

# {a: 0, b: 0} from "a:0 b:0"
eq_map = {$(subst :,: ,$(call commas,$(1)))}

equiv-%: FORCE
	@test -f $(or $(EQ_NETLIST),$(BUILD)/$*/$*_place_eq.v) || (echo "equiv-$*: run export-$* first"; exit 1)
	rm -rf $(call eq_dir,$*)
	mkdir -p $(call eq_dir,$*)/in
	cp $(or $(EQ_NETLIST),$(BUILD)/$*/$*_place_eq.v) $(call eq_dir,$*)/in/net.v
	cp -r $(BUILD)/$*/synth/stages $(call eq_dir,$*)/in/stages
	$(GATESYN) ref --top $(call design_field,$*,top) \
	  $(foreach lib,$(slow_libs) $(call macro_libs,$*),--lib $(lib)) \
	  $(foreach box,$($*_BLACKBOXES),--blackbox $(box)) \
	  --remove-port scan_out \
	  --findings $(call eq_dir,$*)/findings.txt \
	  -o $(call eq_dir,$*)/in/ref.v $(call design_field,$*,files) \
	  > $(call eq_dir,$*)/ref.log 2>&1 || (tail -20 $(call eq_dir,$*)/ref.log; exit 1)
	$(if $($*_EQ_GOLDEN_X),@grep '^x ' $(call eq_dir,$*)/findings.txt || true)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call design_field,$*,top)'"; \
	  echo "verilog_design2_top: '$(call design_field,$*,top)'"; \
	  echo "liberty_files: [$(call commas,$(abspath $(slow_libs) $(call macro_libs,$*)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(or $($*_EQ_GOLDEN_X),free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call commas,$(call design_field,$*,clocks all port))]"; \
	  echo "constants: {scan_en: 0}"; \
	  $(if $($*_EQ_RESET),echo "reset: $(call eq_map,$($*_EQ_RESET))"; \
	                      echo "reset_cycles: $($*_EQ_RESET_CYCLES)";) \
	  $(if $($*_EQ_CLOCK_GATES),echo "clock_gates: $($*_EQ_CLOCK_GATES)";) \
	  $(if $($*_EQ_CONTROL_RULE),echo "control_rule: $($*_EQ_CONTROL_RULE)";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(call eq_dir,$*)/job.yaml
	cd $(call eq_dir,$*) && $(EQCHECK) --config job.yaml

# The routed netlist against the RTL: repairs and the scan reorder after
# the placed netlist's proof change the netlist again
equiv-routed-%: FORCE
	@test -f $(call orfs_results,$*)/6_final.odb || (echo "equiv-routed-$*: finish the layout first"; exit 1)
	MCI_EXPORT_DB=$(call orfs_results,$*)/6_final.odb \
	MCI_EXPORT_STEM=$(abspath $(BUILD))/$*/$*_routed \
	MCI_EXPORT_DROP_PORTS="scan_out*" \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/export.tcl \
	  > $(BUILD)/$*/export_routed.log 2>&1 || (tail -20 $(BUILD)/$*/export_routed.log; exit 1)
	$(MAKE) --no-print-directory equiv-$* EQ_NETLIST=$(BUILD)/$*/$*_routed_eq.v EQ_SUFFIX=_routed

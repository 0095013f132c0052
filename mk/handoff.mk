# -----------------------------------------------------------------------------
# handoff.mk  Hand-off views of each revision, with their manifest
# -----------------------------------------------------------------------------

HANDOFF_ROOT    ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)

HANDOFF_FILES = gds/mci_top.gds gds/mci_part.gds lef/mci_top.lef lef/mci_part.lef \
                $(foreach level,mci_top mci_part,$(foreach corner,slow typical fast,lib/$(level)_$(corner).lib) \
                  netlist/$(level).v netlist/$(level)_pg.v \
                  $(foreach corner,SS TT FF,spef/$(level)_$(corner).spef) \
                  $(foreach mode,func shift,sdc/$(level)_$(mode).sdc))

HANDOFF_REVISION_FILES = $(HANDOFF_FILES) text/mci_part_budgets.txt text/mci_top_pin_order.txt

.PHONY: handoff handoff-base handoff-eco handoff-revision check-eco-partitions test-check-eco-partitions

# Stand-alone SDCs. The reference registers that the constraints take from
# the sign-off helper are found on the layout and parasitics that sign-off
# timed, in openroad as sign-off's timing runs. The router's timer picked
# other registers at six of the nine clocks and corners of the base top.
handoff_sdc_libs = $(call corner_libs,$(2)) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib \
                   $(if $(filter mci_top,$(1)),$(MCI_PART_VIEWS)/mci_part_$(view_corner_$(2)).lib)
handoff_sdc_def  = $(if $(filter mci_top,$(1)),$(HANDOFF_TOP_DEF),$(BUILD)/mci_part/mci_part.def)
handoff_sdc_in   = $(if $(filter mci_top,$(1)),$(HANDOFF_TOP_SDC),constraints/mci_part)_$(2).sdc

handoff_sdc = echo "handoff sdc $(1) $(2)" && \
              MCI_HANDOFF_CORNERS="SS TT FF" \
              $(foreach corner,SS TT FF,MCI_HANDOFF_LIBS_$(corner)="$(call handoff_sdc_libs,$(1),$(corner))") \
              MCI_HANDOFF_LEFS="$(call level_lefs,$(1))" \
              MCI_HANDOFF_DEF=$(call handoff_sdc_def,$(1)) \
              MCI_HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/parasitics/CORNER.spef \
              MCI_HANDOFF_SDC=$(call handoff_sdc_in,$(1),$(2)) \
              MCI_HANDOFF_REFERENCES=$(HANDOFF_DIR)/work/$(1)_$(2).references \
              openroad -no_init -no_splash -threads $(THREADS) -exit flow/common/handoff_sdc.tcl \
                > $(HANDOFF_DIR)/work/$(1)_$(2)_sdc.log 2>&1 \
                || { tail -20 $(HANDOFF_DIR)/work/$(1)_$(2)_sdc.log; exit 1; } && \
              python3 scripts/handoff_sdc.py $(call handoff_sdc_in,$(1),$(2)) $(HANDOFF_DIR)/work/$(1)_$(2).references \
                --output $(HANDOFF_DIR)/sdc/$(1)_$(2).sdc

handoff: handoff-base handoff-eco

# Base: the routed top and partition as make signoff leaves them
handoff-base:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=base \
	  HANDOFF_TOP_DB=$(call orfs_results,mci_top)/6_final.odb HANDOFF_TOP_RUN=mci_top \
	  HANDOFF_TOP_SDC=constraints/mci_top HANDOFF_TOP_GDS=$(BUILD)/mci_top/mci_top.gds \
	  HANDOFF_TOP_DEF=$(BUILD)/mci_top/mci_top.def \
	  HANDOFF_BUDGETS=constraints/mci_part_budgets_base.txt HANDOFF_PIN_ORDER=flow/mci_top/pin_order.txt

# ECO: the ECO's routed top over the same partition
handoff-eco:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=eco \
	  HANDOFF_TOP_DB=$(abspath $(ECO_DIR))/5_final.odb HANDOFF_TOP_RUN=mci_top-eco \
	  HANDOFF_TOP_SDC=constraints/mci_top_eco HANDOFF_TOP_GDS=$(ECO_DIR)/mci_top_eco.gds \
	  HANDOFF_TOP_DEF=$(ECO_DIR)/mci_top_eco.def \
	  HANDOFF_BUDGETS=constraints/mci_part_budgets_eco.txt HANDOFF_PIN_ORDER=flow/mci_top/eco/pin_order.txt

handoff-revision: HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
handoff-revision:
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib \
	  $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/text
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_DIR)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/gds/mci_top.gds
	cp $(BUILD)/mci_part/mci_part.gds $(HANDOFF_DIR)/gds/
	cp $(MCI_PART_VIEWS)/mci_part.lef $(HANDOFF_DIR)/lef/
	for corner in slow typical fast; do cp $(MCI_PART_VIEWS)/mci_part_$$corner.lib $(HANDOFF_DIR)/lib/ || exit 1; done
	for corner in SS TT FF; do \
	  cp $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/mci_top_$$corner.spef || exit 1; \
	  cp $(HANDOFF_SIGNOFF)/mci_part/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/mci_part_$$corner.spef || exit 1; \
	done
	@$(foreach level,mci_top mci_part,$(foreach mode,func shift,$(call handoff_sdc,$(level),$(mode)) && )) true
	cp $(HANDOFF_BUDGETS) $(HANDOFF_DIR)/text/mci_part_budgets.txt
	cp $(HANDOFF_PIN_ORDER) $(HANDOFF_DIR)/text/mci_top_pin_order.txt
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --revision $(HANDOFF_REVISION) \
	  --report $(HANDOFF_SIGNOFF)/mci_part/report.json --report $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json \
	  --expect $(HANDOFF_REVISION_FILES)

# The partition's GDS, abstract and timing views in the ECO's hand-off are
# the base's, byte for byte
HANDOFF_PART_FILES = gds/mci_part.gds lef/mci_part.lef lib/mci_part_slow.lib lib/mci_part_typical.lib lib/mci_part_fast.lib

check-eco-partitions:
	python3 scripts/compare_manifests.py $(HANDOFF_ROOT)/base/manifest.txt $(HANDOFF_ROOT)/eco/manifest.txt $(HANDOFF_PART_FILES)

# An ECO manifest with one digit of the partition GDS's digest changed, and
# one without the partition's LEF, must each fail
test-check-eco-partitions:
	rm -rf $(HANDOFF_ROOT)/bad && mkdir -p $(HANDOFF_ROOT)/bad
	awk '$$3 == "gds/mci_part.gds" { first = substr($$2, 1, 1); $$2 = (first == "0" ? "1" : "0") substr($$2, 2) } { print }' \
	  $(HANDOFF_ROOT)/eco/manifest.txt > $(HANDOFF_ROOT)/bad/digest.txt
	! cmp -s $(HANDOFF_ROOT)/eco/manifest.txt $(HANDOFF_ROOT)/bad/digest.txt
	! python3 scripts/compare_manifests.py $(HANDOFF_ROOT)/base/manifest.txt $(HANDOFF_ROOT)/bad/digest.txt $(HANDOFF_PART_FILES)
	grep -v ' lef/mci_part.lef$$' $(HANDOFF_ROOT)/eco/manifest.txt > $(HANDOFF_ROOT)/bad/missing.txt
	! python3 scripts/compare_manifests.py $(HANDOFF_ROOT)/base/manifest.txt $(HANDOFF_ROOT)/bad/missing.txt $(HANDOFF_PART_FILES)
	@echo "test-check-eco-partitions: PASS"

# =============================================================================
# Hand-off SDCs read with the hand-off views alone
# =============================================================================

# OpenSTA, as chip integration has it, with the kit's cell and SRAM Liberty
# files and nothing else from the project or the sign-off installation
HANDOFF_CHECK_OUT ?= $(HANDOFF_ROOT)/check
HANDOFF_SDC_BAD   ?= $(HANDOFF_ROOT)/bad_sdc

handoff_check_libs = $(call corner_libs,$(1)) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_128x64.lib

handoff_check = MCI_CHECK_FOLDER=$(abspath $(1)) MCI_CHECK_LEVEL=$(2) MCI_CHECK_MODE=$(3) \
                $(foreach corner,SS TT FF,MCI_CHECK_KIT_LIBS_$(corner)="$(filter-out $(5),$(call handoff_check_libs,$(corner)))") \
                sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl > $(4) 2>&1; \
                grep '^check_handoff_sdc: ' $(4) || tail -5 $(4); \
                grep -q "^check_handoff_sdc: $(2) $(3): PASS$$" $(4)

.PHONY: check-handoff-sdc test-check-handoff-sdc

check-handoff-sdc: check-handoff-sdc-base check-handoff-sdc-eco

check-handoff-sdc-%: FORCE
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@failed=0; \
	for level in mci_top mci_part; do \
	  for mode in func shift; do \
	    { $(call handoff_check,$(HANDOFF_ROOT)/$*,$$level,$$mode,$(HANDOFF_CHECK_OUT)/$*_$${level}_$$mode.log); } \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "check-handoff-sdc-$*: $$failed of 4 failed"; \
	test $$failed -eq 0

# Over the base's views: the project's SDC, which sources the sign-off
# helper; a stand-alone SDC with one reference pin misspelt; one without
# port delays; a missing SPEF; and the SRAM's Liberty left out must each fail
test-check-handoff-sdc: FORCE
	@test -f $(HANDOFF_ROOT)/base/sdc/mci_part_func.sdc || (echo "test-check-handoff-sdc: run make handoff first"; exit 1)
	rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/sdc $(HANDOFF_SDC_BAD)/spef
	ln -s $(abspath $(HANDOFF_ROOT))/base/lib $(abspath $(HANDOFF_ROOT))/base/netlist $(HANDOFF_SDC_BAD)/
	ln -s $(abspath $(HANDOFF_ROOT))/base/spef/mci_part_*.spef $(HANDOFF_SDC_BAD)/spef/
	cp constraints/mci_part_func.sdc $(HANDOFF_SDC_BAD)/sdc/
	! { $(call handoff_check,$(HANDOFF_SDC_BAD),mci_part,func,$(HANDOFF_SDC_BAD)/source.log); }
	grep -q 'a hand-off SDC sources no file' $(HANDOFF_SDC_BAD)/source.log
	sed '0,/-reference_pin \[get_pins {u_/s//-reference_pin [get_pins {x_/' \
	  $(HANDOFF_ROOT)/base/sdc/mci_part_func.sdc > $(HANDOFF_SDC_BAD)/sdc/mci_part_func.sdc
	! cmp -s $(HANDOFF_ROOT)/base/sdc/mci_part_func.sdc $(HANDOFF_SDC_BAD)/sdc/mci_part_func.sdc
	! { $(call handoff_check,$(HANDOFF_SDC_BAD),mci_part,func,$(HANDOFF_SDC_BAD)/pin.log); }
	grep -q "pin 'x_.*' not found" $(HANDOFF_SDC_BAD)/pin.log
	grep -v '^set_\(input\|output\)_delay' $(HANDOFF_ROOT)/base/sdc/mci_part_func.sdc > $(HANDOFF_SDC_BAD)/sdc/mci_part_func.sdc
	! { $(call handoff_check,$(HANDOFF_SDC_BAD),mci_part,func,$(HANDOFF_SDC_BAD)/delays.log); }
	grep -q 'no port delay' $(HANDOFF_SDC_BAD)/delays.log
	cp $(HANDOFF_ROOT)/base/sdc/mci_part_func.sdc $(HANDOFF_SDC_BAD)/sdc/
	rm $(HANDOFF_SDC_BAD)/spef/mci_part_TT.spef
	! { $(call handoff_check,$(HANDOFF_SDC_BAD),mci_part,func,$(HANDOFF_SDC_BAD)/spef.log); }
	grep -q 'missing .*mci_part_TT.spef' $(HANDOFF_SDC_BAD)/spef.log
	ln -s $(abspath $(HANDOFF_ROOT))/base/spef/mci_part_TT.spef $(HANDOFF_SDC_BAD)/spef/
	! { $(call handoff_check,$(HANDOFF_SDC_BAD),mci_part,func,$(HANDOFF_SDC_BAD)/sram.log,%/fakeram7_128x64.lib); }
	grep -q 'no timing view of fakeram7_128x64' $(HANDOFF_SDC_BAD)/sram.log
	@echo "test-check-handoff-sdc: PASS"

# =============================================================================
# Partition port budgets
# =============================================================================

# From the flat timing on sign-off's parasitics, which make signoff runs
PORT_BUDGETS_FLAT ?= $(BUILD)/mci_top/flat_signoff

.PHONY: port-budgets port-budgets-eco test-port-budgets

port-budgets:
	python3 scripts/port_budgets.py $(PORT_BUDGETS_FLAT) --output constraints/mci_part_budgets_base.txt

port-budgets-eco:
	python3 scripts/port_budgets.py $(ECO_DIR)/flat_signoff --output constraints/mci_part_budgets_eco.txt

# A number spoilt in one session's file and a missing file must each fail
test-port-budgets:
	rm -rf $(BUILD)/handoff/bad_budgets && mkdir -p $(BUILD)/handoff/bad_budgets
	cp $(PORT_BUDGETS_FLAT)/*.budgets $(BUILD)/handoff/bad_budgets/
	sed -i '0,/^port /s/\([0-9]\)\.\([0-9]\)/\1,\2/' $(BUILD)/handoff/bad_budgets/shift_SS.budgets
	! cmp -s $(PORT_BUDGETS_FLAT)/shift_SS.budgets $(BUILD)/handoff/bad_budgets/shift_SS.budgets
	! python3 scripts/port_budgets.py $(BUILD)/handoff/bad_budgets --output $(BUILD)/handoff/bad_budgets/out.txt
	rm $(BUILD)/handoff/bad_budgets/func_FF.budgets
	! python3 scripts/port_budgets.py $(BUILD)/handoff/bad_budgets --output $(BUILD)/handoff/bad_budgets/out.txt
	@echo "test-port-budgets: PASS"

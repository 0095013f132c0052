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

handoff: handoff-base handoff-eco

# Base: the routed top and partition as make signoff leaves them
handoff-base:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=base \
	  HANDOFF_TOP_DB=$(call orfs_results,mci_top)/6_final.odb HANDOFF_TOP_RUN=mci_top \
	  HANDOFF_TOP_SDC=constraints/mci_top HANDOFF_TOP_GDS=$(BUILD)/mci_top/mci_top.gds \
	  HANDOFF_BUDGETS=constraints/mci_part_budgets_base.txt HANDOFF_PIN_ORDER=flow/mci_top/pin_order.txt

# ECO: the ECO's routed top over the same partition
handoff-eco:
	$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=eco \
	  HANDOFF_TOP_DB=$(abspath $(ECO_DIR))/5_final.odb HANDOFF_TOP_RUN=mci_top-eco \
	  HANDOFF_TOP_SDC=constraints/mci_top_eco HANDOFF_TOP_GDS=$(ECO_DIR)/mci_top_eco.gds \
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
	for mode in func shift; do \
	  cp $(HANDOFF_TOP_SDC)_$$mode.sdc $(HANDOFF_DIR)/sdc/mci_top_$$mode.sdc || exit 1; \
	  cp constraints/mci_part_$$mode.sdc $(HANDOFF_DIR)/sdc/ || exit 1; \
	done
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

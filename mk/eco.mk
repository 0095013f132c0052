# -----------------------------------------------------------------------------
# eco.mk  Pin order files and the ECO's clock comparison
# -----------------------------------------------------------------------------

PIN_ORDER_BAD ?= $(BUILD)/eco_trial/pin_order_bad

.PHONY: pin-order check-pin-order test-pin-order eco-clock-compare check-eco-sdc test-check-eco-sdc

# =============================================================================
# Pin order
# =============================================================================

pin-order:
	python3 scripts/pin_order.py

check-pin-order:
	python3 scripts/pin_order.py --check

# A base file with two pins swapped must fail the check
test-pin-order:
	rm -rf $(PIN_ORDER_BAD) && mkdir -p $(PIN_ORDER_BAD)
	sed -e 's/^wr_awaddr\[0\] /wr_awaddr[X] /' -e 's/^wr_awaddr\[1\] /wr_awaddr[0] /' -e 's/^wr_awaddr\[X\] /wr_awaddr[1] /' \
	  flow/mci_top/pin_order.txt > $(PIN_ORDER_BAD)/pin_order.txt
	! cmp -s flow/mci_top/pin_order.txt $(PIN_ORDER_BAD)/pin_order.txt
	cp flow/mci_top/eco/pin_order.txt $(PIN_ORDER_BAD)/pin_order_eco.txt
	! python3 scripts/pin_order.py --check --base $(PIN_ORDER_BAD)/pin_order.txt \
	  --eco $(PIN_ORDER_BAD)/pin_order_eco.txt
	@echo "test-pin-order: PASS"

# =============================================================================
# ECO clock network
# =============================================================================

# Empty where the clock cells of the base and the ECO match; fails on any
# difference
eco-clock-compare:
	python3 scripts/clock_network.py $(ECO_DIR)/clock_base.txt $(ECO_DIR)/clock_eco.txt

# =============================================================================
# ECO constraints
# =============================================================================

# The locked limits hold the fill read data inputs and the write outputs
# at 40 %, so their 52 % rests on the ECO's SDCs alone
check-eco-sdc:
	python3 scripts/check_eco_sdc.py constraints/mci_top_eco_func.sdc constraints/mci_top_eco_shift.sdc

# The base's SDCs, at 40 % and 50 %, must fail it
test-check-eco-sdc:
	python3 scripts/check_eco_sdc.py constraints/mci_top_func.sdc > /dev/null; test $$? -eq 1
	python3 scripts/check_eco_sdc.py constraints/mci_top_shift.sdc > /dev/null; test $$? -eq 1
	@echo "test-check-eco-sdc: PASS"

# =============================================================================
# ECO cap
# =============================================================================

ECO_CAP_REPORT ?= $(SIGNOFF_OUT)/mci_top-eco/report.json
ECO_CAP_BAD    ?= $(BUILD)/mci_top_eco/cap_bad

.PHONY: check-eco-cap test-check-eco-cap

# Added and moved instances from the sign-off run's frozen figures, against
# the base's own instances less fill, decap and tap cells
check-eco-cap:
	python3 scripts/check_eco_cap.py $(ECO_CAP_REPORT) $(BUILD)/mci_top/mci_top.def

# The same report with 4,000 more added cells, and one without the frozen
# figures, must each fail
test-check-eco-cap:
	rm -rf $(ECO_CAP_BAD) && mkdir -p $(ECO_CAP_BAD)
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r['checks']['frozen']['figures']['cells_added']['value'] += 4000; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(ECO_CAP_REPORT) $(ECO_CAP_BAD)/over.json
	! python3 scripts/check_eco_cap.py $(ECO_CAP_BAD)/over.json $(BUILD)/mci_top/mci_top.def
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['checks']['frozen']['figures']['cells_moved']; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(ECO_CAP_REPORT) $(ECO_CAP_BAD)/missing.json
	! python3 scripts/check_eco_cap.py $(ECO_CAP_BAD)/missing.json $(BUILD)/mci_top/mci_top.def
	@echo "test-check-eco-cap: PASS"

# =============================================================================
# ECO picture
# =============================================================================

ECO_PICTURE ?= $(ECO_DIR)/mci_top_eco_layout.png

.PHONY: picture-eco-mci_top

picture-eco-mci_top:
	python3 scripts/layout_picture.py --def $(ECO_DIR)/mci_top_eco.def \
	  --lef $(call level_lefs,mci_top) --config flow/mci_top/config.mk \
	  --width 1000 --out $(ECO_PICTURE)

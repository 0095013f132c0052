# -----------------------------------------------------------------------------
# xcheck.mk  Four-state run against handshake flops left unknown
# -----------------------------------------------------------------------------

XCHECK_BAD_BUILD ?= $(TB_BUILD)/xcheck_bad
XCHECK_BAD_FLOP  := $(XCHECK_BAD_BUILD)/mci_hs_flop.sv
XCHECK_BAD_LOG   := $(XCHECK_BAD_BUILD)/run.log

.PHONY: test-xcheck

# A copy of the handshake flop that neither resets nor loads keeps every
# handshake output unknown, which the four-state run must report
test-xcheck:
	@mkdir -p $(XCHECK_BAD_BUILD)
	sed -e 's/q <= RESET_VALUE;/q <= q;/' -e 's/q <= d_mux;/q <= q;/' \
	  $(TB_ROOT)/rtl/common/mci_hs_flop.sv > $(XCHECK_BAD_FLOP)
	test $$(grep -c 'q <= q;' $(XCHECK_BAD_FLOP)) -eq 2
	! $(MAKE) --no-print-directory -C $(TB_ROOT) tb-xcheck TB_BUILD=$(XCHECK_BAD_BUILD) \
	  TB_RTL="$(filter-out %/mci_hs_flop.sv,$(TB_RTL)) $(XCHECK_BAD_FLOP)" > $(XCHECK_BAD_LOG) 2>&1
	grep -m 1 "^ERROR .* fill_rready unknown after reset" $(XCHECK_BAD_LOG)
	grep -m 1 "^BENCH FAIL" $(XCHECK_BAD_LOG)
	@echo "test-xcheck: PASS"

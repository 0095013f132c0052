# -----------------------------------------------------------------------------
# beat_check.mk  Beat index check against a late-wrapping write lane
# -----------------------------------------------------------------------------

BEAT_BUILD ?= $(TB_BUILD)/beat_check
BEAT_SIM   ?= verilator
BEAT_RUN   ?= smoke
BEAT_LANE  := $(BEAT_BUILD)/mci_write_lane.sv
BEAT_LOG   := $(BEAT_BUILD)/$(BEAT_SIM)_$(BEAT_RUN).log

.PHONY: test-beat-check

# A copy of the lane that wraps at 7 instead of 5 must fail the bench with
# the check's own message. BEAT_SIM names the bench target (tb-BEAT_SIM) of
# the simulator include.
test-beat-check:
	@mkdir -p $(BEAT_BUILD)
	sed "s/(beat_index == 3'd5) ? 3'd0/(beat_index == 3'd7) ? 3'd0/" \
	  $(TB_ROOT)/rtl/top/mci_write_lane.sv > $(BEAT_LANE).new
	grep -q "(beat_index == 3'd7) ? 3'd0" $(BEAT_LANE).new

# The copy is replaced only when it differs, to avoid a needless rebuild
	cmp -s $(BEAT_LANE).new $(BEAT_LANE) && rm $(BEAT_LANE).new || mv $(BEAT_LANE).new $(BEAT_LANE)
	rm -f $(BEAT_LOG)

	! $(MAKE) --no-print-directory -C $(TB_ROOT) tb-$(BEAT_SIM) TB_BUILD=$(BEAT_BUILD) \
	  TB_RUNS=$(BEAT_RUN) TB_RTL="$(filter-out %/mci_write_lane.sv,$(TB_RTL)) $(BEAT_LANE)"
	grep -m 1 "^ERROR .* beat check: " $(BEAT_LOG)
	grep -m 1 "^BENCH FAIL" $(BEAT_LOG)
	@echo "test-beat-check: PASS"

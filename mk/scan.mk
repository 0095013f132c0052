# -----------------------------------------------------------------------------
# scan.mk  Scan flush and the targets that sign-off leaves unjudged
# -----------------------------------------------------------------------------

SCAN_OUT        ?= $(BUILD)/scanchk
SIGNOFF_REPORTS ?= $(BUILD)/signoff

# final reads the routed files that sign-off reads; place reads the exports
# of the placed database
CHECK_STAGE ?= final

flow_reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
check_def    = $(BUILD)/$(1)/$(1)$(if $(filter final,$(CHECK_STAGE)),,_$(CHECK_STAGE)).def
check_net    = $(BUILD)/$(1)/$(1)_$(CHECK_STAGE).v

.PHONY: test-scan-flush target-ir test-target-scripts signoff-scripts

# =============================================================================
# Scan flush
# =============================================================================

# The top's chain walk counts the handshake flops that are spliced in after
# the stitch, so its lengths come from scan_check.rpt. The partitions run as
# their routed netlists, which flushes all 20 chains through the top's ports.
scan_chains_mci_part = $(call flow_reports,mci_part)/scan_chains.rpt
scan_chains_mci_top  = $(call flow_reports,mci_top)/scan_check.rpt
scan_blocks_mci_top  = --with-blocks --block $(BUILD)/mci_part/mci_part_final.v:$(scan_chains_mci_part)

# Simulate and judge one prepared folder; the judge fails on a missing log
scan_run = start=$$(date +%s); \
           $(call scan_simulate,$(1)); status=$$?; \
           echo "scan flush simulation: $$(( $$(date +%s) - start )) s, exit $$status"; \
           python3 scripts/scan_flush.py judge --out $(1) --status $$status

scan-flush-%: FORCE
	rm -rf $(SCAN_OUT)/$*
	python3 scripts/scan_flush.py prepare --netlist $(call check_net,$*) \
	  --chains $(scan_chains_$*) --design designs/$*.json $(scan_blocks_$*) --out $(SCAN_OUT)/$*
	@$(call scan_run,$(SCAN_OUT)/$*)

# The flush must pass on the partition's netlist, and fail on a copy with
# two scan inputs swapped, on a missing netlist or chain report, and on a
# log that stops early
scan_bad = $(SCAN_OUT)/bad

test-scan-flush: FORCE
	rm -rf $(scan_bad) && mkdir -p $(scan_bad)
	python3 scripts/scan_flush.py prepare --netlist $(call check_net,mci_part) \
	  --chains $(scan_chains_mci_part) --design designs/mci_part.json --out $(scan_bad)/sound
	@$(call scan_run,$(scan_bad)/sound) || { echo "test-scan-flush: the sound netlist failed"; exit 1; }

	python3 tests/scan_flush_bad.py --netlist $(call check_net,mci_part) \
	  --chains $(scan_chains_mci_part) --chain 0 --out $(scan_bad)/mci_part_swapped.v
	python3 scripts/scan_flush.py prepare --netlist $(scan_bad)/mci_part_swapped.v \
	  --chains $(scan_chains_mci_part) --design designs/mci_part.json --out $(scan_bad)/swapped
	@{ $(call scan_run,$(scan_bad)/swapped); } > $(scan_bad)/swapped.txt; \
	  code=$$?; cat $(scan_bad)/swapped.txt; \
	  test $$code -eq 1 || { echo "test-scan-flush: swapped scan inputs not caught"; exit 1; }; \
	  grep -qE '^0 .*FAIL' $(scan_bad)/swapped.txt || { echo "test-scan-flush: chain 0 not failed"; exit 1; }; \
	  test $$(grep -cE '^[123] .* pass$$' $(scan_bad)/swapped.txt) -eq 3 || { echo "test-scan-flush: a sound chain failed"; exit 1; }

	python3 scripts/scan_flush.py prepare --netlist $(scan_bad)/none.v \
	  --chains $(scan_chains_mci_part) --design designs/mci_part.json --out $(scan_bad)/no_netlist; \
	  test $$? -eq 2 || { echo "test-scan-flush: missing netlist not caught"; exit 1; }
	python3 scripts/scan_flush.py prepare --netlist $(call check_net,mci_part) \
	  --chains $(scan_bad)/none.rpt --design designs/mci_part.json --out $(scan_bad)/no_report; \
	  test $$? -eq 2 || { echo "test-scan-flush: missing chain report not caught"; exit 1; }

	cp -r $(scan_bad)/sound $(scan_bad)/cut
	sed -i '/^FLUSH chain 3 /,$$d' $(scan_bad)/cut/simulation.log
	python3 scripts/scan_flush.py judge --out $(scan_bad)/cut --status 0; \
	  test $$? -eq 1 || { echo "test-scan-flush: unfinished log not caught"; exit 1; }
	@echo "test-scan-flush: PASS"

# =============================================================================
# Targets without a sign-off check
# =============================================================================

target-utilization-%: FORCE
	python3 scripts/check_utilization.py --def $(call check_def,$*) --lef $(call level_lefs,$*)

target-channels-%: FORCE
	python3 scripts/check_channels.py --def $(call check_def,$*) --lef $(call level_lefs,$*)

# Sign-off's report folder of each level, or the --out folder of a run
IR_REPORT_mci_part ?= $(SIGNOFF_REPORTS)/mci_part
IR_REPORT_mci_top  ?= $(SIGNOFF_REPORTS)/mci_top

target-ir: FORCE
	python3 scripts/check_ir_share.py \
	  --level mci_part $(IR_REPORT_mci_part) signoff/mci_part.limits.toml \
	  --level mci_top $(IR_REPORT_mci_top) signoff/mci_top.limits.toml

target-vt-%: FORCE
	python3 scripts/vt_share.py $(call check_def,$*)

# The top's [power] sources are the modelled bumps over its M9 straps, and
# the partition's the feed points of its M6 straps: bump-sources prints
# them, and check-bump-sources holds the committed ones to the final DEFs
bump-sources: FORCE
	@python3 scripts/bump_sources.py --def $(call check_def,mci_top)
	@python3 scripts/bump_sources.py --def $(call check_def,mci_part) --partition $(PART_SUPPLY_SEGMENT)

check-bump-sources: FORCE
	python3 scripts/bump_sources.py --def $(call check_def,mci_top) --check signoff/mci_top.common.toml
	python3 scripts/bump_sources.py --def $(call check_def,mci_part) --partition $(PART_SUPPLY_SEGMENT) \
	  --check signoff/mci_part.toml

# Each check must stop on a cut DEF or a missing figure, and fail on a
# partition without banks, a channel 6 um wider and a partition drop over
# its share
target_bad = $(SCAN_OUT)/bad_targets
part_def   = $(BUILD)/mci_part/mci_part.def
top_def    = $(call check_def,mci_top)
part_share = mci_part $(target_bad)/part_sound signoff/mci_part.limits.toml
top_share  = mci_top $(target_bad)/top_sound signoff/mci_top.limits.toml

test-target-scripts: FORCE
	rm -rf $(target_bad)
	python3 tests/target_checks_bad.py --part-def $(part_def) --top-def $(top_def) --out $(target_bad)

	python3 scripts/check_utilization.py --def $(target_bad)/part_no_banks.def --lef $(call level_lefs,mci_part); \
	  test $$? -eq 1 || { echo "test-target-scripts: partition without banks not caught"; exit 1; }
	python3 scripts/check_utilization.py --def $(target_bad)/part_cut.def --lef $(call level_lefs,mci_part); \
	  test $$? -eq 2 || { echo "test-target-scripts: cut partition DEF not caught"; exit 1; }

	python3 scripts/check_channels.py --def $(top_def) --lef $(call level_lefs,mci_top)
	python3 scripts/check_channels.py --def $(target_bad)/top_wide_channel.def --lef $(call level_lefs,mci_top); \
	  test $$? -eq 1 || { echo "test-target-scripts: wide channel not caught"; exit 1; }
	python3 scripts/check_channels.py --def $(target_bad)/part_cut.def --lef $(call level_lefs,mci_top); \
	  test $$? -eq 2 || { echo "test-target-scripts: cut DEF not caught"; exit 1; }

	python3 scripts/check_ir_share.py --level $(part_share) --level $(top_share)
	python3 scripts/check_ir_share.py --level $(subst part_sound,part_over,$(part_share)) --level $(top_share); \
	  test $$? -eq 1 || { echo "test-target-scripts: partition drop over its share not caught"; exit 1; }
	python3 scripts/check_ir_share.py --level $(subst part_sound,part_no_figure,$(part_share)) --level $(top_share); \
	  test $$? -eq 2 || { echo "test-target-scripts: missing figure not caught"; exit 1; }
	python3 scripts/check_ir_share.py --level $(subst part_sound,none,$(part_share)) --level $(top_share); \
	  test $$? -eq 2 || { echo "test-target-scripts: missing report not caught"; exit 1; }
	sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1.0, /' signoff/mci_top.common.toml > $(target_bad)/moved_source.toml
	python3 scripts/bump_sources.py --def $(top_def) --check $(target_bad)/moved_source.toml; \
	  test $$? -eq 1 || { echo "test-target-scripts: moved bump source not caught"; exit 1; }
	python3 scripts/bump_sources.py --def $(target_bad)/part_cut.def --check signoff/mci_top.common.toml; \
	  test $$? -eq 1 || { echo "test-target-scripts: DEF without straps not caught"; exit 1; }
	@echo "test-target-scripts: PASS"

# Every script runs; a single miss fails the target
SIGNOFF_SCRIPTS := scan-flush-mci_part scan-flush-mci_top \
                   target-utilization-mci_part target-channels-mci_top \
                   target-vt-mci_part target-vt-mci_top target-ir check-bump-sources \
                   clock-pins-mci_part clock-pins-mci_top clock-pins-mci_top-eco test-check-clock-pins \
                   tb-xcheck test-xcheck

signoff-scripts: FORCE
	@passed=0; failed=0; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

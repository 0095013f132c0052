# -----------------------------------------------------------------------------
# signoff.mk  Every level to GDS, the sign-off command and own checks
# -----------------------------------------------------------------------------

SIGNOFF_OUT  ?= $(BUILD)/signoff

# Jobs of each sign-off run, apart from the layout's threads: the top's run
# needs most of the machine's memory at four
SIGNOFF_JOBS ?= 4

# More switches for each run, such as --record after a change that moves
# the recorded figures
SIGNOFF_ARGS ?=

# Partition first, since the top reads its views and its sign-off report,
# then the base top, the ECO on the base's routed database, flat timing of
# both revisions on sign-off's parasitics and the project's own checks.
# Every step runs, and the count of misses closes the log.
SIGNOFF_STEPS = final-mci_part signoff-run-mci_part final-mci_top signoff-run-mci_top \
                eco-mci_top signoff-run-mci_top-eco flat-timing-signoff flat-timing-eco-signoff \
                signoff-scripts eco-scripts

signoff: FORCE
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run-%: FORCE
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$*

# Flat timing again on sign-off's own parasitics of both levels, which read
# hold at the partitions' scan enables 11 ps worse than the flow's did
flat-timing-signoff: FORCE
	$(MAKE) --no-print-directory flat-timing-mci_top \
	  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/mci_top/parasitics/CORNER.spef \
	  FLAT_PART_SPEF=$(SIGNOFF_OUT)/mci_part/parasitics/CORNER.spef \
	  FLAT_OUT=$(BUILD)/mci_top/flat_signoff

flat-timing-eco-signoff: FORCE
	$(MAKE) --no-print-directory flat-timing-mci_top \
	  FLAT_TOP_NETLIST=$(ECO_DIR)/mci_top_eco.v \
	  FLAT_SDC_STEM=constraints/mci_top_eco \
	  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/mci_top-eco/parasitics/CORNER.spef \
	  FLAT_PART_SPEF=$(SIGNOFF_OUT)/mci_part/parasitics/CORNER.spef \
	  FLAT_OUT=$(ECO_DIR)/flat_signoff

# The ECO's own checks: its SDCs at 52 %, the cap from sign-off's frozen
# figures, the clock network against the base, and the proof of its netlist
ECO_SCRIPTS := check-eco-sdc check-eco-cap eco-clock-compare eco-equiv

eco-scripts: FORCE
	$(MAKE) -k $(ECO_SCRIPTS)

# The release bars on each configuration; nothing may be open
signoff-release: FORCE
	@failed=0; \
	for config in mci_part mci_top mci_top-eco; do \
	  signoff run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release/$$config || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

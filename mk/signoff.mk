# -----------------------------------------------------------------------------
# signoff.mk  Every level to GDS, the sign-off command and own checks
# -----------------------------------------------------------------------------

SIGNOFF_OUT ?= $(BUILD)/signoff

# Partition first, since the top reads its views and its sign-off report.
# Every step runs, and the count of misses closes the log.
signoff: FORCE
	@passed=0; failed=0; \
	for step in final-mci_part signoff-run-mci_part final-mci_top signoff-run-mci_top signoff-scripts; do \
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
	signoff run signoff/$*.toml -j $(THREADS) --out $(SIGNOFF_OUT)/$*

# -----------------------------------------------------------------------------
# ci.mk  The landing checks, in order, with a closing count
# -----------------------------------------------------------------------------

CI_OUT       ?= $(BUILD)/ci
CI_FUNCTION  ?= lock,design,bench,coverage,mutants
CI_STEPS     := model-selftest function-mci_part function-mci_top bench-checks \
                flow-mci_part checker-selftest eco-sdc synth-early-mci_top

# The steps are pattern and plain rules on FORCE; make applies no pattern
# rule to a phony target, which would skip a step without a word
.PHONY: ci

# Every step runs; the count closes the log and a single miss fails it
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); tail -n 40 $(CI_OUT)/$$step.log; \
	  fi; \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model-selftest: FORCE
	python3 model/test_model.py

ci-function-%: FORCE
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_OUT)/$*_function

# The bench with the project's own checks and runs, which the sign-off bench
# lists leave out, the beat check against a lane that wraps late and the
# full-width run against a cell column count of eight bits
ci-bench-checks: FORCE
	$(MAKE) tb-verilator
	$(MAKE) test-beat-check
	$(MAKE) test-width-check

ci-flow-mci_part: FORCE
	$(MAKE) flow-mci_part

ci-checker-selftest: FORCE
	$(MAKE) test-check-placement

ci-eco-sdc: FORCE
	$(MAKE) check-eco-sdc
	$(MAKE) test-check-eco-sdc

# The top is judged on its synthesized netlist, over the placed partition's
# views
ci-synth-early-mci_top: FORCE
	$(MAKE) placed-views-mci_part
	$(MAKE) synth-mci_top
	signoff run signoff/mci_top.toml -j $(THREADS) --early $(BUILD)/mci_top/synth/mci_top.v \
	  --out $(CI_OUT)/mci_top_early

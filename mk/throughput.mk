# -----------------------------------------------------------------------------
# throughput.mk  Workload figure over more meshes of the workload's size
# -----------------------------------------------------------------------------

# The bench's workload run reads its case from +cases=ROOT/workload, so each
# mesh is written by model/gen_cases.py as ROOT/KIND_SEED/workload and run
# with the bench binary of tools/sim.mk as it stands. THRU_MESHES lists
# KIND:SEED entries; empty runs the set recorded in gen_cases.py
# (SIZED_DEFAULT). The case in tests/cases runs first, as "workload". A run
# fails on any bench error but the workload's regression floor, so a mesh
# below the floor still gives its figure.

THRU_OUT    ?= $(BUILD)/throughput
THRU_MESHES ?=

.PHONY: throughput

throughput: $(TB_BINARY)
	@mkdir -p $(THRU_OUT)/logs
	rm -rf $(THRU_OUT)/cases
	python3 model/gen_cases.py --out $(THRU_OUT)/cases --sized $(THRU_MESHES) > $(THRU_OUT)/cases.log
	@rm -f $(THRU_OUT)/figures.run; status=0; \
	for root in tests/cases $$(ls -d $(THRU_OUT)/cases/*/ | sort); do \
	  name=$$(basename $$root); [ $$root = tests/cases ] && name=workload; \
	  $(TB_BINARY) +test=workload +period_ns=$(TB_PERIOD_NS) +cases=$$root \
	    > $(THRU_OUT)/logs/$$name.log 2>&1 || status=1; \
	  figure=$$(sed -n 's/^FIGURE partition_pixels_per_cycle //p' $(THRU_OUT)/logs/$$name.log); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(THRU_OUT)/logs/$$name.log | tail -n 1 | cut -c 1-60); \
	  grep '^ERROR' $(THRU_OUT)/logs/$$name.log | grep -qv 'below the regression floor' && status=1; \
	  [ -n "$$figure" ] || status=1; \
	  printf "%-16s %6s  %s\n" $$name "$${figure:-none}" "$$result"; \
	  echo "$$name $${figure:-0}" >> $(THRU_OUT)/figures.run; \
	done; \
	awk 'NR == 1 || $$2 < least { least = $$2; which = $$1 } { sum += $$2 } \
	     END { printf "least %.3f (%s), mean %.3f over %d meshes\n", least, which, sum / NR, NR }' \
	  $(THRU_OUT)/figures.run; \
	mv $(THRU_OUT)/figures.run $(THRU_OUT)/figures.txt; \
	exit $$status

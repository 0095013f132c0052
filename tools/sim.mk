# -----------------------------------------------------------------------------
# sim.mk  Testbench runs in Verilator and Poppy
# -----------------------------------------------------------------------------

TB_MAKEFILE  := $(lastword $(MAKEFILE_LIST))
TB_ROOT      ?= $(abspath $(dir $(TB_MAKEFILE))..)
TB_BUILD     ?= $(TB_ROOT)/build/tb
TB_FILES     ?= tb/files.f
TB_CHECKS    ?= $(TB_ROOT)/tb/mci_tb_beat_check.sv
TB_MODELS    ?= $(sort $(wildcard $(TB_ROOT)/sim/*.sv))
TB_RTL       ?= $(sort $(wildcard $(TB_ROOT)/rtl/common/*.sv $(TB_ROOT)/rtl/part/*.sv $(TB_ROOT)/rtl/top/*.sv))
TB_RUNS      ?= smoke workload workload_random full_width reset_core reset_apb reset_min fill_ooo \
                bands largest_vectors edge_pan write_holdoff stop_idle passthrough apb_access
TB_PERIOD_NS ?= 0.888
TB_THREADS   ?= 4
TB_SEED      ?= 1

TB_SOURCES   := $(TB_RTL) $(TB_MODELS)
TB_BENCH     := $(addprefix $(TB_ROOT)/,$(shell cat $(TB_ROOT)/$(TB_FILES)))
TB_BINARY    := $(TB_BUILD)/verilator/Vmci_tb

.PHONY: tb-verilator tb-poppy tb-xcheck tb-clean

# -----------------------------------------------------------------------------
# Verilator, built as the sign-off command builds the bench
# -----------------------------------------------------------------------------

$(TB_BINARY): $(TB_SOURCES) $(TB_BENCH) $(TB_CHECKS) $(TB_ROOT)/$(TB_FILES)
	mkdir -p $(TB_BUILD)/verilator
	cd $(TB_ROOT) && verilator --binary --timing -Wno-fatal --top-module mci_tb \
	  -f $(TB_FILES) $(TB_SOURCES) $(TB_CHECKS) -Mdir $(TB_BUILD)/verilator -j $(TB_THREADS) \
	  > $(TB_BUILD)/verilator_build.log 2>&1

tb-verilator: $(TB_BINARY)
	@cd $(TB_ROOT) && status=0 && \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/verilator_$$run.log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -n 1 $(TB_BUILD)/verilator_$$run.log); \
	  grep -q "^BENCH PASS$$" $(TB_BUILD)/verilator_$$run.log \
	    && ! grep -q "BENCH FAIL" $(TB_BUILD)/verilator_$$run.log \
	    && [ $$code -eq 0 ] || status=1; \
	  printf "%-16s %6.2f s  exit %d  %s\n" $$run $$(echo "$$end - $$start" | bc) $$code "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/verilator_$$run.log | tail -n 1)"; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Poppy, four states, one compile and run for each plusargs entry
# -----------------------------------------------------------------------------

tb-poppy:
	@mkdir -p $(TB_BUILD)/poppy
	@cd $(TB_ROOT) && status=0 && \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(TB_FILES) $(TB_SOURCES) $(TB_CHECKS) --top mci_tb --seed $(TB_SEED) \
	    --threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	    +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/poppy_$$run.log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  grep -q "^BENCH PASS$$" $(TB_BUILD)/poppy_$$run.log \
	    && ! grep -q "BENCH FAIL" $(TB_BUILD)/poppy_$$run.log \
	    && [ $$code -eq 0 ] || status=1; \
	  printf "%-16s %6.2f s  exit %d  %s\n" $$run $$(echo "$$end - $$start" | bc) $$code "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/poppy_$$run.log | tail -n 1)"; \
	done; exit $$status

# No control output may be unknown once reset has acted
tb-xcheck:
	@mkdir -p $(TB_BUILD)/poppy
	@cd $(TB_ROOT) && \
	poppy sim -f $(TB_FILES) $(TB_SOURCES) $(TB_CHECKS) --top mci_tb --seed $(TB_SEED) \
	  --threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	  +test=xcheck +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/poppy_xcheck.log 2>&1; \
	code=$$?; \
	grep -E "^(XCHECK|ERROR|BENCH)" $(TB_BUILD)/poppy_xcheck.log; \
	grep -q "^BENCH PASS$$" $(TB_BUILD)/poppy_xcheck.log && [ $$code -eq 0 ]

tb-clean:
	rm -rf $(TB_BUILD)/verilator $(TB_BUILD)/poppy $(TB_BUILD)/*.log

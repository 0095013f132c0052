# -----------------------------------------------------------------------------
# width_check.mk  Full-width run against a cell column count of eight bits
# -----------------------------------------------------------------------------

WIDTH_BUILD ?= $(TB_BUILD)/width_check
WIDTH_SIM   ?= verilator
WIDTH_RUN   ?= full_width
WIDTH_SETUP := $(WIDTH_BUILD)/mci_setup.sv
WIDTH_LOG   := $(WIDTH_BUILD)/$(WIDTH_SIM)_$(WIDTH_RUN).log

.PHONY: test-width-check

# A copy of the triangle setup that takes its cell column count from
# FRAME_SIZE[11:4] instead of [12:4] gives the same count below a width of
# 4096 and too few cells at 7680. Partitions 1 to 3 then start at the wrong
# cell column, so the full_width run must fail the bench on the fill read
# addresses, the first port where the fault shows. WIDTH_SIM names the bench target (tb-WIDTH_SIM) of
# the simulator include.
test-width-check:
	@mkdir -p $(WIDTH_BUILD)
	sed "s/assign cell_columns  = cfg_width\[12:4\];/assign cell_columns  = cfg_width[11:4];/" \
	  $(TB_ROOT)/rtl/top/mci_setup.sv > $(WIDTH_SETUP).new
	grep -q "assign cell_columns  = cfg_width\[11:4\];" $(WIDTH_SETUP).new

# The copy is replaced only when it differs, to avoid a needless rebuild
	cmp -s $(WIDTH_SETUP).new $(WIDTH_SETUP) && rm $(WIDTH_SETUP).new || mv $(WIDTH_SETUP).new $(WIDTH_SETUP)
	rm -f $(WIDTH_LOG)

	! $(MAKE) --no-print-directory -C $(TB_ROOT) tb-$(WIDTH_SIM) TB_BUILD=$(WIDTH_BUILD) \
	  TB_RUNS=$(WIDTH_RUN) TB_RTL="$(filter-out %/mci_setup.sv,$(TB_RTL)) $(WIDTH_SETUP)"
	grep -m 1 "^ERROR .* fill memory: ARID [0-7]: request [0-9]* is 0x[0-9a-f]*, lines.hex gives" $(WIDTH_LOG)
	grep -m 1 "^BENCH FAIL" $(WIDTH_LOG)
	@echo "test-width-check: PASS"

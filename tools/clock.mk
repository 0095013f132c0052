# -----------------------------------------------------------------------------
# clock.mk  Clock pin slew of the routed levels, every corner and mode
# -----------------------------------------------------------------------------

.PHONY: test-check-clock-pins

CLOCK_PINS_OUT ?= $(BUILD)/clock_pins

clock_sram_libs_mci_part = $(NLDM)/fakeram7_128x64.lib
clock_sram_libs_mci_top  = $(NLDM)/fakeram_256x64.lib $(PART_VIEWS)/mci_part_$(view_corner_$(1)).lib
clock_srams_mci_part     = 16
clock_srams_mci_top      = 8

# Each configuration's level, final database, parasitics and SDC stem; the
# ECO revision is the base top's level with its own layout and SDCs
clock_level_mci_part    = mci_part
clock_level_mci_top     = mci_top
clock_level_mci_top-eco = mci_top
clock_db_mci_part       = $(call orfs_results,mci_part)/6_final.odb
clock_db_mci_top        = $(call orfs_results,mci_top)/6_final.odb
clock_db_mci_top-eco    = $(abspath $(ECO_DIR))/5_final.odb
clock_spef_mci_part     = $(call orfs_results,mci_part)/6_final.spef
clock_spef_mci_top      = $(call orfs_results,mci_top)/6_final.spef
clock_spef_mci_top-eco  = $(abspath $(ECO_DIR))/5_final.spef
clock_sdc_mci_part      = constraints/mci_part
clock_sdc_mci_top       = constraints/mci_top
clock_sdc_mci_top-eco   = constraints/mci_top_eco

view_corner_SS = slow
view_corner_TT = typical
view_corner_FF = fast

# One session a corner and mode, from the configuration's final database
# and SPEF
clock_session = MCI_CLOCK_LIBS="$(call corner_libs,$(2)) $(call clock_sram_libs_$(clock_level_$(1)),$(2))" \
                MCI_CLOCK_DB=$(clock_db_$(1)) \
                MCI_CLOCK_SDC=$(clock_sdc_$(1))_$(3).sdc \
                MCI_CLOCK_SPEF=$(clock_spef_$(1)) \
                MCI_CLOCK_OUT=$(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).rpt \
                MCI_CLOCK_CORNER=$(2) MCI_CLOCK_MODE=$(3) MCI_CLOCK_SRAMS='fakeram*' \
                $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/clock_pins.tcl \
                  > $(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).log 2>&1 || { tail -5 $(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).log; exit 1; }

clock-pins-mci_part clock-pins-mci_top clock-pins-mci_top-eco: clock-pins-%: FORCE
	rm -rf $(CLOCK_PINS_OUT)/$* && mkdir -p $(CLOCK_PINS_OUT)/$*
	@$(foreach corner,SS TT FF,$(foreach mode,func shift,echo "clock pins $* $(corner) $(mode)" && $(call clock_session,$*,$(corner),$(mode)) && )) true
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/$* --srams $(clock_srams_$(clock_level_$*))

# A pin over the limit, an SRAM clocked apart from its registers, a
# missing SRAM and a missing report must each fail
test-check-clock-pins: FORCE
	@test -f $(CLOCK_PINS_OUT)/mci_part/func_SS.rpt || (echo "test-check-clock-pins: run clock-pins-mci_part first"; exit 1)
	rm -rf $(CLOCK_PINS_OUT)/bad && cp -r $(CLOCK_PINS_OUT)/mci_part $(CLOCK_PINS_OUT)/bad
	sed -i '0,/^sram /s/ slew [0-9.]* / slew 61.00 /' $(CLOCK_PINS_OUT)/bad/shift_FF.rpt
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/bad --srams 16; test $$? -eq 1
	cp $(CLOCK_PINS_OUT)/mci_part/shift_FF.rpt $(CLOCK_PINS_OUT)/bad/
	sed -i '0,/^sram /s/ offset [-0-9.]*$$/ offset -45.00/' $(CLOCK_PINS_OUT)/bad/func_SS.rpt
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/bad --srams 16; test $$? -eq 1
	cp $(CLOCK_PINS_OUT)/mci_part/func_SS.rpt $(CLOCK_PINS_OUT)/bad/
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/bad --srams 17; test $$? -eq 1
	rm $(CLOCK_PINS_OUT)/bad/func_TT.rpt
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/bad --srams 16; test $$? -eq 2
	@echo "test-check-clock-pins: PASS"

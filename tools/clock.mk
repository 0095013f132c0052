# -----------------------------------------------------------------------------
# clock.mk  Clock pin slew of the routed levels, every corner and mode
# -----------------------------------------------------------------------------

.PHONY: test-check-clock-pins

CLOCK_PINS_OUT ?= $(BUILD)/clock_pins

clock_sram_libs_mci_part = $(NLDM)/fakeram7_128x64.lib
clock_sram_libs_mci_top  = $(NLDM)/fakeram_256x64.lib $(PART_VIEWS)/mci_part_$(view_corner_$(1)).lib
clock_srams_mci_part     = 16
clock_srams_mci_top      = 8

view_corner_SS = slow
view_corner_TT = typical
view_corner_FF = fast

# One session a corner and mode, from the flow's final database and SPEF
clock_session = MCI_CLOCK_LIBS="$(call corner_libs,$(2)) $(call clock_sram_libs_$(1),$(2))" \
                MCI_CLOCK_DB=$(call orfs_results,$(1))/6_final.odb \
                MCI_CLOCK_SDC=constraints/$(1)_$(3).sdc \
                MCI_CLOCK_SPEF=$(call orfs_results,$(1))/6_final.spef \
                MCI_CLOCK_OUT=$(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).rpt \
                MCI_CLOCK_CORNER=$(2) MCI_CLOCK_MODE=$(3) MCI_CLOCK_SRAMS='fakeram*' \
                $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/clock_pins.tcl \
                  > $(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).log 2>&1 || { tail -5 $(CLOCK_PINS_OUT)/$(1)/$(3)_$(2).log; exit 1; }

clock-pins-%: FORCE
	rm -rf $(CLOCK_PINS_OUT)/$* && mkdir -p $(CLOCK_PINS_OUT)/$*
	@$(foreach corner,SS TT FF,$(foreach mode,func shift,echo "clock pins $* $(corner) $(mode)" && $(call clock_session,$*,$(corner),$(mode)) && )) true
	python3 scripts/check_clock_pins.py $(CLOCK_PINS_OUT)/$* --srams $(clock_srams_$*)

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

# -----------------------------------------------------------------------------
# route.mk  Routed partition files, picture and the whole flow
# -----------------------------------------------------------------------------

final_stem    = $(BUILD)/$(1)/results/asap7/$(1)/base/6_final
stage_logs    = $(BUILD)/$(1)/logs/asap7/$(1)/base
stage_reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

.PHONY: picture-mci_part final-mci_part test-check-route

# =============================================================================
# Sign-off files
# =============================================================================

# DEF, GDS and netlist where signoff/LEVEL.toml reads them
export-final-%: FORCE
	@test -f $(call final_stem,$*).gds || (echo "export-final-$*: no final GDS, finish the layout first"; exit 1)
	cp $(call final_stem,$*).def $(BUILD)/$*/$*.def
	cp $(call final_stem,$*).gds $(BUILD)/$*/$*.gds
	cp $(call final_stem,$*).v   $(BUILD)/$*/$*_final.v

# =============================================================================
# Checks
# =============================================================================

check-route-%: FORCE
	python3 scripts/check_route.py --reports $(call stage_reports,$*) --logs $(call stage_logs,$*)

# check_route.py must fail on a router marker and a hold miss planted in a
# copy of the reports, and stop on a missing report
test-check-route: FORCE
	rm -rf $(BUILD)/flowpart2/bad && mkdir -p $(BUILD)/flowpart2/bad
	cp -r $(call stage_reports,mci_part) $(BUILD)/flowpart2/bad/reports
	cp -r $(call stage_logs,mci_part) $(BUILD)/flowpart2/bad/logs
	printf 'violation type: Short\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' >> $(BUILD)/flowpart2/bad/reports/5_route_drc.rpt
	sed -i '0,/^-- hold/{n;n;n;s/^\(clk_core *\)[0-9.]*/\1-3.00/}' $(BUILD)/flowpart2/bad/reports/6_final_corners.rpt
	python3 scripts/check_route.py --reports $(BUILD)/flowpart2/bad/reports --logs $(BUILD)/flowpart2/bad/logs; \
	  test $$? -eq 1 || { echo "test-check-route: planted faults not caught"; exit 1; }
	rm $(BUILD)/flowpart2/bad/reports/congestion_final.rpt
	python3 scripts/check_route.py --reports $(BUILD)/flowpart2/bad/reports --logs $(BUILD)/flowpart2/bad/logs; \
	  test $$? -eq 2 || { echo "test-check-route: missing report not caught"; exit 1; }
	@echo "test-check-route: PASS"

# =============================================================================
# Picture and run times
# =============================================================================

PART_PICTURE ?= $(BUILD)/flowpart2/mci_part_layout.png

picture-mci_part: FORCE
	@mkdir -p $(dir $(PART_PICTURE))
	python3 scripts/layout_picture.py --def $(BUILD)/mci_part/mci_part.def \
	  --lef $(call level_lefs,mci_part) --height 1000 --out $(PART_PICTURE)

# Wall time of each saved stage, from the flow's logs
stage-times-%: FORCE
	@for log in $(call stage_logs,$*)/[0-9]_*.log; do \
	  time=$$(grep -h '^Elapsed time' $$log | tail -1 | sed -E 's/Elapsed time: ([0-9:.]+).*/\1/'); \
	  printf "%-28s %s\n" $$(basename $$log .log) "$${time:-none}"; \
	done

# =============================================================================
# Whole flow
# =============================================================================

# Synthesis to GDS, the sign-off files, the views for the top and the
# picture, then every check of the placed and routed partition. The checks
# come last and all run, so that a miss stops none of the files.
final-mci_part:
	$(MAKE) synth-mci_part
	$(MAKE) layout-mci_part LAYOUT_STAGE=finish
	$(MAKE) export-mci_part
	$(MAKE) export-final-mci_part
	$(MAKE) views-routed-mci_part
	$(MAKE) picture-mci_part
	$(MAKE) stage-times-mci_part
	$(MAKE) -k check-placement-mci_part vt-share-mci_part equiv-mci_part equiv-routed-mci_part check-route-mci_part

# the project's own checks
CHECK_LEFS = $(SC_LEF) $(foreach m,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
CHECK_PARTITION_LEFS = $(BUILD)/grs_lane/abstract/grs_lane.lef $(BUILD)/grs_tile_fetch/abstract/grs_tile_fetch.lef
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

.PHONY: checks check-selftest check-floorplan check-utilization check-vt check-hold check-scan check-reset \
  check-flat check-budgets check-clock-tree check-clock-slew check-extraction

checks: check-utilization check-floorplan check-vt check-hold check-scan check-reset check-flat check-budgets check-clock-tree \
  check-clock-slew

check-selftest:
	PNR_EXE="$(PNR_EXE)" SIM_RUN="$(SIM_RUN)" OPENROAD="$(OPENROAD)" bash checks/selftest.sh

check-floorplan:
	CHECK_PENDING=signoff/pending python3 checks/floorplan_rules.py --build $(BUILD) --lef $(CHECK_LEFS)

check-utilization:
	python3 checks/utilization.py $(BUILD)/grs_lane/floorplan.def $(BUILD)/grs_tile_fetch/floorplan.def --lef $(CHECK_LEFS)

check-vt:
	python3 checks/vt_share.py $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.def)

check-hold:
	python3 checks/hold_buffers.py $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.def) --lef $(CHECK_LEFS) $(CHECK_PARTITION_LEFS)

check-scan:
	python3 checks/scan_shift.py --build $(BUILD) --lef $(CHECK_LEFS) --cell-models $(CELL_MODELS) --work $(BUILD)/checks/scan_shift

check-reset:
	python3 checks/reset_x.py --rtl rtl --netlists $(BUILD)/grs_top/synth.v $(BUILD)/grs_lane/synth.v $(BUILD)/grs_tile_fetch/synth.v \
	  --cell-models $(CELL_MODELS) --work $(BUILD)/checks/reset_x

check-flat:
	status=0; for m in func shift; do for c in ss ff; do MODE=$$m CORNER=$$c CHECK_BUILD=$(BUILD) $(call run_check,checks/flat_timing.tcl,3600) || status=1; done; done; exit $$status

check-budgets:
	status=0; for m in func shift; do for c in ss ff; do MODE=$$m CORNER=$$c CHECK_BUILD=$(BUILD) $(call run_check,checks/port_budgets.tcl,3600) || status=1; done; done; exit $$status

check-clock-tree:
	MODE=func CORNER=ss CHECK_BUILD=$(BUILD) $(call run_check,checks/clock_tree.tcl,3600)

# each level's final layout through the open extractor, for the clock slew check
check-extraction:
	status=0; for l in $(LEVELS); do LEVEL=$$l CHECK_BUILD=$(BUILD) CHECK_LEFS="$(CHECK_LEFS) $(CHECK_PARTITION_LEFS)" \
	  timeout 1800 $(OPENROAD) -no_splash -exit checks/extract_wires.tcl || status=1; done; exit $$status

check-clock-slew: check-extraction
	status=0; for l in $(LEVELS); do for m in func shift; do for c in ss tt ff; do for e in flow open; do \
	  LEVEL=$$l MODE=$$m CORNER=$$c CHECK_EXTRACTION=$$e CHECK_BUILD=$(BUILD) $(call run_check,checks/clock_slew.tcl,1800) || status=1; \
	done; done; done; done; exit $$status

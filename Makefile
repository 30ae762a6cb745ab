LEVEL ?= grs_lane
BUILD ?= build
# Every layout session runs at four threads: the router repeats its wires
# only at one thread count.
export NUM_CORES = 4

LEVELS = grs_lane grs_tile_fetch grs_top
STAGES = all synth outline floorplan place cts route eco final gds picture abstract clock-report

# Settings of one level alone are cleared here, because a make passes its
# environment on to the other levels' runs.
export PADDED_CELLS =
export PADDED_CELLS_WIDE =
export ROUTE_SLEW_MARGIN = 0
export SYNTH_BLACKBOXES =
export PARTITIONS =
unexport SIGNAL_WIRE_LAYERS
export HTREE_BUFFER =
export HTREE_PAD_BUFFER =
export HTREE_LAYERS =
OUTLINE_PEER =
include flow/config.mk
include flow/$(LEVEL).mk
include tools/flow.mk

export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(BUILD)/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
R = $(RESULTS_DIR)
LOGS = $(R)/logs
CLOCK_TEXTS = $(foreach c,ss tt ff,$(R)/reports/clock_$(c).txt)

# the level's own constraints once they exist, else SDC_<level> from the command line
export SDC_FILE = $(firstword $(wildcard constraints/$(LEVEL).func.sdc) $(SDC_$(LEVEL)))
CONSTRAINT_FILES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

PARTITION_LEF_FILES = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
PARTITION_LIB_FILES = $(foreach p,$(PARTITIONS),$(foreach c,ss tt ff,$(BUILD)/$(p)/abstract/$(p)_$(c).lib))
PARTITION_GDS_FILES = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
export MACRO_LEF_FILES += $(PARTITION_LEF_FILES)
export MACRO_LIB_FILES += $(filter %_ss.lib,$(PARTITION_LIB_FILES))

.PHONY: all synth outline floorplan place cts route eco final gds picture abstract clock-report clean FORCE partition-views
all: gds clock-report $(if $(PARTITIONS),,abstract)

synth: $(R)/synth.v
outline: $(R)/outline.tcl
floorplan: $(R)/floorplan.odb
place: $(R)/place.odb
cts: $(R)/cts.odb
route: $(R)/route.odb
eco: $(R)/eco.odb
final: $(R)/final.odb
gds: $(R)/final.gds
abstract: $(R)/abstract/$(LEVEL).lef
clock-report: $(CLOCK_TEXTS) $(if $(PARTITIONS),$(R)/reports/clock_arrivals.rpt)

# LEVEL-STAGE runs one stage of one level, as in make grs_lane-place
$(foreach l,$(LEVELS),$(addprefix $(l)-,$(STAGES))):
	$(MAKE) LEVEL=$(word 1,$(subst -, ,$@)) $(subst $(word 1,$(subst -, ,$@))-,,$@)

# the top waits for the partitions' views and layouts
ifneq ($(PARTITIONS),)
$(PARTITION_LEF_FILES) $(PARTITION_LIB_FILES) $(PARTITION_GDS_FILES): partition-views ;
partition-views:
	$(foreach p,$(PARTITIONS),$(MAKE) LEVEL=$(p) gds abstract &&) true
endif

# every level to GDS, the two partitions side by side once both are synthesized
.PHONY: layouts
layouts:
	$(MAKE) -j 2 grs_lane-synth grs_tile_fetch-synth
	$(MAKE) -j 2 grs_lane-all grs_tile_fetch-all
	$(MAKE) LEVEL=grs_top all

# Checksums of every level's final layout, netlist, parasitics and views, and
# of its GDS without the dates that a write puts in (flow/gds_digest.py), to
# compare two builds line by line
.PHONY: layout-digests
layout-digests:
	@for l in $(LEVELS); do \
	  sha256sum $(BUILD)/$$l/final.def $(BUILD)/$$l/final.v $(BUILD)/$$l/final.spef \
	    $$(find $(BUILD)/$$l/abstract -maxdepth 1 -type f 2>/dev/null | sort) || exit 1; \
	  python3 flow/gds_digest.py $(BUILD)/$$l/final.gds || exit 1; \
	done

# every level's pictures drawn again from its final layout, and copied to doc/
.PHONY: pictures
pictures:
	$(foreach l,$(LEVELS),$(MAKE) LEVEL=$(l) picture &&) true
	cp $(BUILD)/grs_top/final.png doc/layout.png
	cp $(BUILD)/grs_top/final_small.png doc/layout_small.png
	cp $(BUILD)/grs_lane/final.png doc/layout_lane.png
	cp $(BUILD)/grs_tile_fetch/final.png doc/layout_tile_fetch.png

# A stage depends on a key file, which holds its settings and the hashes of its
# inputs and is rewritten only when these change. A stage therefore reruns when
# the content of an input changed, never for a new date alone.
write_key = mkdir -p $(@D) $(LOGS) && \
  { printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); sha256sum $(2); } > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

SYNTH_SETTINGS = LINE_UNITS ASAP7_USE_VT DONT_USE_CELLS SYNTH_LATE_DERATE SYNTH_EFFORT \
  SYNTH_BLACKBOXES SYNCHRONIZER_MODULES MACROS
SYNTH_INPUTS = tools/synth.tcl $(VERILOG_FILES) $(CONSTRAINT_FILES) $(filter %_ss.lib,$(PARTITION_LIB_FILES))
$(R)/synth.key: $(SYNTH_INPUTS) FORCE
	@test -n "$(SDC_FILE)" || { echo "no constraints for $(LEVEL): give SDC_$(LEVEL)"; exit 1; }
	@$(call write_key,$(SYNTH_SETTINGS),$(SYNTH_INPUTS))

$(R)/synth.v: $(R)/synth.key
	$(call run_synth,$(LOGS)/synth.log)

# the lane's and the tile fetch's outlines are solved together from both netlists
ifneq ($(OUTLINE_PEER),)
PEER_NETLIST = $(BUILD)/$(OUTLINE_PEER)/synth.v
$(PEER_NETLIST): peer-synth ;
.PHONY: peer-synth
peer-synth:
	$(MAKE) LEVEL=$(OUTLINE_PEER) synth
endif
PARTITION_NETLISTS = $(BUILD)/grs_lane/synth.v $(BUILD)/grs_tile_fetch/synth.v

OUTLINE_SETTINGS = LANE_UTILIZATION FETCH_UTILIZATION LANE_FROZEN_LOAD FETCH_FROZEN_LOAD TOP_UTILIZATION TOP_CELL_AREA \
  DIE_ASPECT PARTITION_CHANNEL TAP_CELL_NAME TAP_DISTANCE
OUTLINE_INPUTS = flow/outline.py $(R)/synth.v $(PEER_NETLIST) $(PARTITION_LEF_FILES)
$(R)/outline.key: $(OUTLINE_INPUTS) FORCE
	@$(call write_key,$(OUTLINE_SETTINGS),$(OUTLINE_INPUTS))

$(R)/outline.tcl: $(R)/outline.key
	python3 flow/outline.py --level $(LEVEL) --netlist $(R)/synth.v \
	  $(if $(PARTITIONS),,--lane-netlist $(word 1,$(PARTITION_NETLISTS)) --fetch-netlist $(word 2,$(PARTITION_NETLISTS))) \
	  --lef $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF_FILES) \
	  --lane-utilization $(LANE_UTILIZATION) --fetch-utilization $(FETCH_UTILIZATION) \
	  --lane-frozen-load $(LANE_FROZEN_LOAD) --fetch-frozen-load $(FETCH_FROZEN_LOAD) \
	  --top-utilization $(TOP_UTILIZATION) --top-cell-area $(TOP_CELL_AREA) \
	  --aspect $(DIE_ASPECT) --channel $(PARTITION_CHANNEL) \
	  --tap-cell $(TAP_CELL_NAME) --tap-distance $(TAP_DISTANCE) \
	  --json $(R)/outline.json --tcl $@ > $(LOGS)/outline.log

FLOORPLAN_SETTINGS = TAP_DISTANCE MACRO_HALO SCAN_CHAINS MAX_ROUTING_LAYER ASAP7_USE_VT
FLOORPLAN_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/floorplan.tcl flow/pins.py $(if $(PARTITIONS),flow/pin_order_south.txt) \
  flow/scan_swap.tcl $(MACRO_PLACEMENT_TCL) $(PDN_TCL) $(R)/outline.tcl $(R)/synth.v $(PARTITION_LEF_FILES)
$(R)/floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	@$(call write_key,$(FLOORPLAN_SETTINGS),$(FLOORPLAN_INPUTS))

$(R)/floorplan.odb: $(R)/floorplan.key
	python3 flow/pins.py --level $(LEVEL) --netlist $(R)/synth.v --outline $(R)/outline.json \
	  --south-order flow/pin_order_south.txt --tcl $(R)/pins.tcl
	$(call run_pnr,flow/floorplan.tcl,$(LOGS)/floorplan.log)

PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS SCAN_OUT_BUFFER SYNCHRONIZER_MODULES SLVT_LIMIT PADDED_CELLS PADDED_CELLS_WIDE
PLACE_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/channel.tcl \
  flow/vt_report.tcl $(CONSTRAINT_FILES) $(R)/floorplan.odb
$(R)/place.key: $(PLACE_INPUTS) FORCE
	@$(call write_key,$(PLACE_SETTINGS),$(PLACE_INPUTS))

$(R)/place.odb: $(R)/place.key
	$(call run_pnr,flow/place.tcl,$(LOGS)/place.log)

# the top's H-tree is planned from the partitions' clock pins
CTS_SETTINGS = CORNERS HOLD_SLACK_MARGIN CLOCK_WIRE_LAYER CTS_MAX_SKEW CTS_BUFFERS CLOCK_INSERTION PADDED_CELLS PADDED_CELLS_WIDE \
  HTREE_BUFFER HTREE_PAD_BUFFER HTREE_LAYERS
CTS_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/cts.tcl flow/clock_tools.tcl flow/shift_hold.tcl flow/channel.tcl flow/vt_report.tcl \
  $(CONSTRAINT_FILES) \
  $(R)/place.odb $(if $(PARTITIONS),flow/htree.py $(PARTITION_LEF_FILES) $(PARTITION_LIB_FILES))
$(R)/cts.key: $(CTS_INPUTS) FORCE
	@$(call write_key,$(CTS_SETTINGS),$(CTS_INPUTS))

$(R)/cts.odb: $(R)/cts.key
	$(if $(PARTITIONS),python3 flow/htree.py build --outline $(R)/outline.json --def $(R)/place.def \
	  --lef $(PARTITION_LEF_FILES) --buffer $(HTREE_BUFFER) --layers $(HTREE_LAYERS) --tcl $(R)/htree.tcl)
	$(call run_pnr,flow/cts.tcl,$(LOGS)/cts.log)

ROUTE_SETTINGS = CORNERS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT DIODE_CELL \
  PADDED_CELLS PADDED_CELLS_WIDE ROUTE_SLEW_MARGIN ROUTE_SPREAD_ROUNDS ALLOW_ROUTE_OVERFLOW
ROUTE_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/route.tcl flow/route_tools.tcl flow/vt_report.tcl $(CONSTRAINT_FILES) $(R)/cts.odb
$(R)/route.key: $(ROUTE_INPUTS) FORCE
	@$(call write_key,$(ROUTE_SETTINGS),$(ROUTE_INPUTS))

$(R)/route.odb: $(R)/route.key
	$(call run_pnr,flow/route.tcl,$(LOGS)/route.log)

# the router's last faults, rerouted on the routed database
ECO_SETTINGS = CORNERS ECO_TIMING_PASSES ROUTE_SPREAD_ROUNDS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT PADDED_CELLS PADDED_CELLS_WIDE EXTRACTION_RULES \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_SLEW_MARGIN RECOVER_STEPS
ECO_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/eco_timing.tcl flow/recover.tcl flow/leakage.tcl flow/vt_report.tcl flow/eco.tcl flow/route_tools.tcl \
  $(CONSTRAINT_FILES) $(R)/route.odb
$(R)/eco.key: $(ECO_INPUTS) FORCE
	@$(call write_key,$(ECO_SETTINGS),$(ECO_INPUTS))

# The timing passes, then the leakage recovery on their layout, with the
# leakage at TT read before and after it in sessions of their own. The fault
# steps run only where faults are left, one a session, each from the best
# layout so far (flow/eco.tcl).
ECO_STEPS = cells nets spread resize mirror area
$(R)/eco.odb: $(R)/eco.key
	$(call run_pnr,flow/eco_timing.tcl,$(LOGS)/eco_timing.log)
	$(if $(RECOVER_STEPS),LEAKAGE_TAG=before $(call run_pnr_corner,flow/leakage.tcl,$(LOGS)/leakage_before.log,tt))
	$(if $(RECOVER_STEPS),$(call run_pnr,flow/recover.tcl,$(LOGS)/recover.log))
	$(if $(RECOVER_STEPS),LEAKAGE_TAG=after $(call run_pnr_corner,flow/leakage.tcl,$(LOGS)/leakage_after.log,tt))
	rm -f $(R)/eco_faults.txt $(LOGS)/eco_step_*.log
	cp $(R)/timed.odb $(R)/eco_kept.odb
	cp $(R)/timed.def $(R)/eco_kept.def
	for step in count $(ECO_STEPS); do \
	  test "$$(cat $(R)/eco_faults.txt 2>/dev/null)" != 0 || break; \
	  ECO_STEP=$$step $(call run_pnr,flow/eco.tcl,$(LOGS)/eco_step_$$step.log) || exit 1; \
	done
	@echo "eco: $$(cat $(R)/eco_faults.txt) routing faults left"
	cp $(R)/eco_kept.def $(R)/eco.def
	cp $(R)/eco_kept.odb $(R)/eco.odb

FINAL_SETTINGS = CORNERS FILL_CELLS EXTRACTION_RULES
export ROUTED_DATABASE = $(R)/eco.odb
FINAL_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/final.tcl $(CONSTRAINT_FILES) $(ROUTED_DATABASE)
$(R)/final.key: $(FINAL_INPUTS) FORCE
	@$(call write_key,$(FINAL_SETTINGS),$(FINAL_INPUTS))

$(R)/final.odb: $(R)/final.key
	$(call run_pnr,flow/final.tcl,$(LOGS)/final.log)

# The layout's GDS: the kit's cells, and the partitions' own at the top. The
# reader finds relative LEF paths from the DEF's folder, so all paths are absolute.
GDS_INPUTS = flow/gds.py flow/picture.tcl $(R)/final.odb $(PARTITION_GDS_FILES)
$(R)/gds.key: $(GDS_INPUTS) FORCE
	@$(call write_key,,$(GDS_INPUTS))

$(R)/final.gds: $(R)/gds.key
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(R)/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES))" \
	  -rd gds="$(abspath $(CELL_GDS_FILES) $(PARTITION_GDS_FILES))" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > $(LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LOGS)/gds.log; exit 1; }
	$(draw_picture)

# Pictures of the final layout, drawn from its DEF. The viewer only warns when
# it cannot write a picture, so the files are checked.
draw_picture = rm -f $(R)/final.png $(R)/final_small.png && \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 && \
  test -s $(R)/final.png && test -s $(R)/final_small.png || { tail -20 $(LOGS)/picture.log; exit 1; }
picture:
	mkdir -p $(LOGS)
	$(draw_picture)

# a partition's views, one corner a session
ABSTRACT_INPUTS = flow/load.tcl $(PNR_HOOKS) flow/abstract.tcl $(CONSTRAINT_FILES) $(R)/final.odb
$(R)/abstract.key: $(ABSTRACT_INPUTS) FORCE
	@$(call write_key,,$(ABSTRACT_INPUTS))

$(R)/abstract/$(LEVEL).lef: $(R)/abstract.key
	mkdir -p $(@D)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_ss.log,ss)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_tt.log,tt)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_ff.log,ff)

# clock arrivals at the taps and registers, one corner a session
$(R)/reports/clock_%.txt: $(R)/final.odb flow/clock_report.tcl flow/clock_tools.tcl
	$(call run_pnr_corner,flow/clock_report.tcl,$(LOGS)/clock_$*.log,$*)

$(R)/reports/clock_arrivals.rpt: $(CLOCK_TEXTS) flow/htree.py
	$(foreach p,$(PARTITIONS),$(MAKE) LEVEL=$(p) clock-report &&) true
	python3 flow/htree.py report --arrivals $(CLOCK_TEXTS) --partitions $(BUILD) --out $@

# the bench at both ends of the LINE_UNITS range, outside the U = 8 build
.PHONY: bench-range
bench-range:
	bash tests/run_range.sh

clean:
	rm -rf $(R)

include tools/equivalence.mk
include ci.mk
include checks.mk
include signoff.mk
include power.mk
include handoff.mk

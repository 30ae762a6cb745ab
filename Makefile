LEVEL ?= grs_lane
BUILD ?= build
export NUM_CORES ?= 4

LEVELS = grs_lane grs_tile_fetch grs_top
STAGES = synth outline floorplan place abstract

export SYNTH_BLACKBOXES =
PARTITIONS =
OUTLINE_AFTER =
include flow/config.mk
include flow/$(LEVEL).mk
include tools/flow.mk

export DESIGN_NAME = $(LEVEL)
export RESULTS_DIR = $(BUILD)/$(LEVEL)
export REPORTS_DIR = $(RESULTS_DIR)/reports
R = $(RESULTS_DIR)
LOGS = $(R)/logs

# the level's own constraints once they exist, else SDC_<level> from the command line
export SDC_FILE = $(firstword $(wildcard constraints/$(LEVEL).func.sdc) $(SDC_$(LEVEL)))
CONSTRAINT_FILES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))

PARTITION_LEF_FILES = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
PARTITION_LIB_FILES = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p)_ss.lib)
export PARTITION_LEF_FILES PARTITION_LIB_FILES
export MACRO_LEF_FILES += $(PARTITION_LEF_FILES)
export MACRO_LIB_FILES += $(PARTITION_LIB_FILES)

.PHONY: all synth outline floorplan place abstract clean FORCE partition-views
all: place

synth: $(R)/synth.v
outline: $(R)/outline.tcl
floorplan: $(R)/floorplan.odb
place: $(R)/place.odb
abstract: $(R)/abstract/$(LEVEL).lef

# LEVEL-STAGE runs one stage of one level, as in make grs_lane-place
$(foreach l,$(LEVELS),$(addprefix $(l)-,$(STAGES))):
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# the top waits for the partitions' views
ifneq ($(PARTITIONS),)
$(PARTITION_LEF_FILES) $(PARTITION_LIB_FILES): partition-views ;
partition-views:
	$(foreach p,$(PARTITIONS),$(MAKE) LEVEL=$(p) abstract &&) true
endif

# A stage depends on a key file, which holds its settings and the hashes of its
# inputs and is rewritten only when these change. A stage therefore reruns when
# the content of an input changed, never for a new date alone.
write_key = mkdir -p $(@D) $(LOGS) && \
  { printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); sha256sum $(2); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SYNTH_SETTINGS = LINE_UNITS ASAP7_USE_VT DONT_USE_CELLS SYNTH_LATE_DERATE SYNTH_EFFORT \
  SYNTH_BLACKBOXES SYNCHRONIZER_MODULES MACROS
SYNTH_INPUTS = tools/synth.tcl $(VERILOG_FILES) $(CONSTRAINT_FILES) $(PARTITION_LIB_FILES)
$(R)/synth.key: $(SYNTH_INPUTS) FORCE
	@test -n "$(SDC_FILE)" || { echo "no constraints for $(LEVEL): give SDC_$(LEVEL)"; exit 1; }
	@$(call write_key,$(SYNTH_SETTINGS),$(SYNTH_INPUTS))

$(R)/synth.v: $(R)/synth.key
	$(call run_synth,$(LOGS)/synth.log)

# the lanes' outline follows the tile fetch's
ifneq ($(OUTLINE_AFTER),)
OUTLINE_PEER = $(BUILD)/$(OUTLINE_AFTER)/outline.json
$(OUTLINE_PEER): outline-peer ;
.PHONY: outline-peer
outline-peer:
	$(MAKE) LEVEL=$(OUTLINE_AFTER) outline
endif

OUTLINE_SETTINGS = CORE_UTILIZATION DIE_ASPECT PARTITION_CHANNEL
OUTLINE_INPUTS = flow/outline.py $(R)/synth.v $(PARTITION_LEF_FILES) $(OUTLINE_PEER)
$(R)/outline.key: $(OUTLINE_INPUTS) FORCE
	@$(call write_key,$(OUTLINE_SETTINGS),$(OUTLINE_INPUTS))

$(R)/outline.tcl: $(R)/outline.key
	python3 flow/outline.py --level $(LEVEL) --netlist $(R)/synth.v \
	  --lef $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MACRO_LEF_FILES) \
	  --utilization $(CORE_UTILIZATION) --aspect $(DIE_ASPECT) --channel $(PARTITION_CHANNEL) \
	  $(if $(OUTLINE_PEER),--fetch-outline $(OUTLINE_PEER)) \
	  --json $(R)/outline.json --tcl $@ > $(LOGS)/outline.log

FLOORPLAN_SETTINGS = TAP_DISTANCE MACRO_HALO SCAN_CHAINS MAX_ROUTING_LAYER ASAP7_USE_VT
FLOORPLAN_INPUTS = flow/load.tcl flow/floorplan.tcl flow/pins.py $(if $(PARTITIONS),flow/pin_order_south.txt) \
  flow/scan_swap.tcl $(MACRO_PLACEMENT_TCL) $(PDN_TCL) $(R)/outline.tcl $(R)/synth.v $(PARTITION_LEF_FILES)
$(R)/floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	@$(call write_key,$(FLOORPLAN_SETTINGS),$(FLOORPLAN_INPUTS))

$(R)/floorplan.odb: $(R)/floorplan.key
	python3 flow/pins.py --level $(LEVEL) --netlist $(R)/synth.v --outline $(R)/outline.json \
	  --south-order flow/pin_order_south.txt --tcl $(R)/pins.tcl
	$(call run_pnr,flow/floorplan.tcl,$(LOGS)/floorplan.log)

PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS SYNCHRONIZER_MODULES SLVT_LIMIT
PLACE_INPUTS = flow/load.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINT_FILES) $(R)/floorplan.odb
$(R)/place.key: $(PLACE_INPUTS) FORCE
	@$(call write_key,$(PLACE_SETTINGS),$(PLACE_INPUTS))

$(R)/place.odb: $(R)/place.key
	$(call run_pnr,flow/place.tcl,$(LOGS)/place.log)

ABSTRACT_INPUTS = flow/load.tcl flow/abstract.tcl $(CONSTRAINT_FILES) $(R)/place.odb
$(R)/abstract.key: $(ABSTRACT_INPUTS) FORCE
	@$(call write_key,,$(ABSTRACT_INPUTS))

$(R)/abstract/$(LEVEL).lef: $(R)/abstract.key
	mkdir -p $(@D)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_ss.log,ss)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_tt.log,tt)
	$(call run_pnr_corner,flow/abstract.tcl,$(LOGS)/abstract_ff.log,ff)

clean:
	rm -rf $(R)

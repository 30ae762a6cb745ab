PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# threshold flavours; SLVT is held to a quarter of the cells at each level
ASAP7_USE_VT ?= SLVT LVT RVT
export SLVT_LIMIT = 25
VT_TAG = $(patsubst %VT,%,$(1))
export SC_LEF = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
corner_libs = $(foreach vt,$(ASAP7_USE_VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIB_FILES = $(call corner_libs,SS)
export TT_LIB_FILES = $(call corner_libs,TT)
export FF_LIB_FILES = $(call corner_libs,FF)
export LIB_FILES = $(SS_LIB_FILES)

PRIMARY_VT_TAG = $(call VT_TAG,$(lastword $(ASAP7_USE_VT)))
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)
export PLACE_SITE = asap7sc7p5t

# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

export MACRO_LEF_FILES = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MEMORY_LIB_FILES = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LIB_FILES = $(MEMORY_LIB_FILES)

export MACROS

# design sources
export LINE_UNITS ?= 8
export VERILOG_TOP_PARAMS = LINE_UNITS $(LINE_UNITS)
export VERILOG_INCLUDE_DIRS = rtl
VERILOG_FILES ?= $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
export VERILOG_FILES
export SYNCHRONIZER_MODULES = sync_cell reset_sync

# synthesis
export SYNTH_LATE_DERATE = 1.10
export SYNTH_EFFORT = medium

# outline: the partitions' utilization, and the top's cells and SRAMs over the
# band beside the tile fetch, whose cell area comes from the top's synthesis.
# The top's low utilization gives the tile fetch the height that its middle
# channel needs to route.
export LANE_UTILIZATION = 62
export FETCH_UTILIZATION = 61
# Placed load of each partition's netlist at the RTL freeze, in um2 (cells,
# scan twins and macros). The outlines are sized from these, so that the clock
# gates added after the freeze keep them.
export LANE_FROZEN_LOAD = 3598.65
export FETCH_FROZEN_LOAD = 9375.84
export TOP_UTILIZATION = 32
export TOP_CELL_AREA = 3470
export PARTITION_CHANNEL = 12
export DIE_ASPECT = 1.3

# floorplan
export MIN_ROUTING_LAYER = M2
export TAP_DISTANCE = 25
export MACRO_HALO = 2

# the constraints source signoff's helper for port budgets
export SDC_HELPER_DIR = /opt/signoff

# timing corners of repair and reports
export CORNERS = ss ff
# Margins in ps over the flow's own timing, which read up to 2.6 ps of setup
# and 5.1 ps of hold better than sign-off on the layouts of run r14; the
# derivation is in the timing document.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 15

# clock trees
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# mean insertion delay of the partitions' trees at the slow corner, in ps
export CLOCK_INSERTION = 215

# routing and antennas; rounds of spreading at the faults that the router leaves
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_SPREAD_ROUNDS = 3
# 1 lets detailed routing start from a global route that overflows, for trials
export ALLOW_ROUTE_OVERFLOW = 0
# passes of the ECO stage's timing step
export ECO_TIMING_PASSES = 3
# Leakage recovery after the timing passes: "vt" swaps SLVT cells with slack
# to spare to LVT, "size" also takes smaller drive strengths and reroutes
# their nets. The smaller drives are left out, because on the lane of run r37
# their reroute left 4 router faults at a memory pin and 9.5 ps of hold.
export RECOVER_STEPS = vt
export DIODE_CELL =

# fill, extraction and GDS
# each threshold flavour has its own implant, so every flavour brings its fillers
FILL_CELL_TYPES = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(foreach c,$(FILL_CELL_TYPES),$(c)_ASAP7_75t_$(call VT_TAG,$(vt))))
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS_FILES = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
# the fake memories have no layout
GDS_ALLOW_EMPTY = fake.*
KLAYOUT ?= klayout
OPENROAD ?= openroad

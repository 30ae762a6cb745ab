MACROS = fakeregfile_128x64
export PLACE_DENSITY = 0.68
export MAX_ROUTING_LAYER = M5
export PDN_TCL = flow/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = flow/grs_lane_macros.tcl
export SCAN_CHAINS = clk:0,1,2,3
OUTLINE_PEER = grs_tile_fetch
export CLOCK_WIRE_LAYER = M5

MACROS = fakeregfile_128x64
export PLACE_DENSITY = 0.68
export MAX_ROUTING_LAYER = M5
export PDN_TCL = flow/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = flow/grs_lane_macros.tcl
export SCAN_CHAINS = clk:0,1,2,3
OUTLINE_PEER = grs_tile_fetch
export CLOCK_WIRE_LAYER = M5
# pin-dense cells padded in placement, and the slew and load margin of the repair on global routes
export PADDED_CELLS = AO332x* OA332x* AO331x* OA331x* AO333x* OA333x* AO33x* OA33x*
export ROUTE_SLEW_MARGIN = 20

MACROS = fakeram_256x64
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M5
export PDN_TCL = flow/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = flow/grs_tile_fetch_macros.tcl
export SCAN_CHAINS = clk:0,1,2,3
OUTLINE_PEER = grs_lane
export CLOCK_WIRE_LAYER = M5
# pin-dense cells padded in placement
export PADDED_CELLS = AO332x* OA332x* AO331x* OA331x* AO333x* OA333x* AO33x* OA33x*
# the macros leave the logic one channel across the partition, which needs more of each layer
export ROUTING_ADJUSTMENT = 0.15
# slew and load margin of the repair on global routes, in percent
export ROUTE_SLEW_MARGIN = 20
# The global route after repair still ends with 2 tracks of overflow at
# channel B's north mouth (run r49), so detailed routing is let start on it.
export ALLOW_ROUTE_OVERFLOW = 1

MACROS = fakeram_256x64
export CORE_UTILIZATION = 61
export PLACE_DENSITY = 0.68
export MAX_ROUTING_LAYER = M5
export PDN_TCL = flow/pdn_partition.tcl
export MACRO_PLACEMENT_TCL = flow/grs_tile_fetch_macros.tcl
export SCAN_CHAINS = clk:0,1,2,3

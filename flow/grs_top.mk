MACROS = fakeram_256x128
export PARTITIONS = grs_lane grs_tile_fetch
export SYNTH_BLACKBOXES = $(PARTITIONS)
export PLACE_DENSITY = 0.65
export MAX_ROUTING_LAYER = M7
export PDN_TCL = flow/pdn_top.tcl
export MACRO_PLACEMENT_TCL = flow/grs_top_macros.tcl
export SCAN_CHAINS = clk:20,21,22,23 hclk:24
# long nets between partitions and across the band run on M6 and M7
export SIGNAL_WIRE_LAYERS = M6 M7
export CLOCK_WIRE_LAYER = M6

# H-tree to the partitions' clock pins
export HTREE_BUFFER = BUFx16f_ASAP7_75t_L
export HTREE_LAYERS = M6-M7
export HTREE_PAD_BUFFER = BUFx4_ASAP7_75t_L
# The global route after repair still ends with overflow at the corners of
# the channel above the tile fetch (31 tracks in run r49), so detailed
# routing is let start on it.
export ALLOW_ROUTE_OVERFLOW = 1

source flow/load.tcl
source $::env(RESULTS_DIR)/outline.tcl

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# macros and partitions
source $::env(MACRO_PLACEMENT_TCL)

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# pins
source $::env(RESULTS_DIR)/pins.tcl

# scan flops
source flow/scan_swap.tcl

# power grid
source $::env(PDN_TCL)

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def

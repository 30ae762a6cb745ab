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

# place_macro moves a macro onto the tracks of its pins, which took macros
# flush with the north core edge up to 36 nm past it. Such a macro is asked
# for again a little further in at each try, until it lies inside the core.
# The top's partitions stay where they are, because the H-tree taps their
# clock pins where the outline puts them.
set core [$block getCoreArea]
set step [expr { round(0.002 * $dbu) }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(PARTITIONS) } {
    continue
  }
  for { set tries 1 } { $tries <= 100 } { incr tries } {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside 1
    if { [$box xMin] < [$core xMin] } {
      set x [expr { [$core xMin] + $tries * $step }]
      set inside 0
    } elseif { [$box xMax] > [$core xMax] } {
      set x [expr { [$core xMax] - [$box dx] - $tries * $step }]
      set inside 0
    }
    if { [$box yMin] < [$core yMin] } {
      set y [expr { [$core yMin] + $tries * $step }]
      set inside 0
    } elseif { [$box yMax] > [$core yMax] } {
      set y [expr { [$core yMax] - [$box dy] - $tries * $step }]
      set inside 0
    }
    if { $inside } {
      break
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
  if { $tries > 100 } {
    error "[$inst getName] stays outside the core"
  }
}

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

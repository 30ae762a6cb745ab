proc microns { value } {
  global dbu
  return [expr { round($value * $dbu) }]
}

set lanes {}
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    grs_lane { lappend lanes [list [$inst getName] $inst] }
    grs_tile_fetch { set fetch $inst }
    fakeram_256x128 { lappend memories [list [$inst getName] $inst] }
  }
}
if { [llength $lanes] != 4 || ![info exists fetch] || [llength $memories] != 2 } {
  error "expected four lanes, a tile fetch and two error row SRAMs"
}

# lanes side by side along the north, lane 0 west
set lane 0
foreach entry [lsort -dictionary -index 0 $lanes] {
  place_macro -macro_name [lindex $entry 0] -location $block_location(u_lane_$lane) -orientation R0
  incr lane
}
place_macro -macro_name [$fetch getName] -location $block_location(u_tile_fetch) -orientation R0

# The error row SRAMs sit in the west of the band, below lane 0's error input,
# pins facing each other across the channel that holds the error row logic.
foreach entry [lsort -dictionary -index 0 $memories] x $sram_x orient {MY R0} {
  place_macro -macro_name [lindex $entry 0] -location [list $x $sram_y] -orientation $orient
}

# Top-level cells stand in the band and in the channel south of the lanes,
# which holds the H-tree's buffers. Rows between the lanes are removed.
foreach row [$block getRows] {
  set row_top [[$row getBBox] yMax]
  if { $row_top > [microns $channel_top] } {
    odb::dbRow_destroy $row
  }
}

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
  lassign $block_location(u_lane_$lane) x y
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  incr lane
}
lassign $block_location(u_tile_fetch) x y
$fetch setOrient R0
$fetch setLocation [microns $x] [microns $y]
$fetch setPlacementStatus FIRM

# The error row SRAMs sit in the west of the band, below lane 0's error input,
# pins facing each other across the channel that holds the error row logic.
foreach entry [lsort -dictionary -index 0 $memories] x $sram_x orient {MY R0} {
  set inst [lindex $entry 1]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $sram_y]
  $inst setPlacementStatus FIRM
}

# top-level cells only in the south band
foreach row [$block getRows] {
  if { [lindex [$row getOrigin] 1] >= [microns $band_top] } {
    odb::dbRow_destroy $row
  }
}

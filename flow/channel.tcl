# The channel between the band and the lanes is meant for the H-tree's
# buffers and the repeaters of the lane links. A soft blockage marks it once
# the first placement stands, so that the repeaters that timing-driven
# placement put there on the straight way over the tile fetch stay. Blocked
# from the start, the link repeaters went round the tile fetch through the
# ingress strip.
proc block_channel {} {
  source $::env(RESULTS_DIR)/outline.tcl
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr { round([lindex $core_area 0] * $dbu) }] \
    [expr { round($band_top * $dbu) }] [expr { round([lindex $core_area 2] * $dbu) }] \
    [expr { round($channel_top * $dbu) }]]
  $blockage setSoft
}

# buffers in soft blockages, set FIRM, and the boxes of those blockages
proc hold_blocked_buffers {} {
  set block [ord::get_db_block]
  set held {}
  set boxes {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      if { [$outline yMax] <= [$box yMin] || [$outline yMin] >= [$box yMax]
           || [$outline xMax] <= [$box xMin] || [$outline xMin] >= [$box xMax] } { continue }
      if { [$inst getPlacementStatus] eq "PLACED" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
  return [list $held $boxes]
}

# Logic that the first placement put in the channel is placed again with the
# channel's buffers held, so that it finds room near its nets. Legalization
# alone moved it to the nearest free site, up to 190 um away down the
# channel beside the tile fetch.
proc place_out_of_channel {} {
  lassign [hold_blocked_buffers] held boxes
  global_placement -incremental -density $::env(PLACE_DENSITY)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A soft blockage keeps the placer's logic out but lets repair and
# legalization put cells of any kind there. After legalization, the buffers
# in each soft blockage are held, the blockage is made hard for one more
# legalization, which moves the other cells out, and then made soft again.
proc clear_soft_blockages {} {
  set block [ord::get_db_block]
  lassign [hold_blocked_buffers] held boxes
  set hard [lmap box $boxes { odb::dbBlockage_create $block {*}$box }]
  if { ![llength $hard] } { return }

  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "channel: [llength $held] buffers kept in soft blockages, other cells moved out"
}

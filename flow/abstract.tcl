set corner $::env(CORNER)
set level $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/abstract
if { [info exists ::env(VIEWS_DIR)] } {
  set views $::env(VIEWS_DIR)
}

# The views are written from constraints without set_driving_cell, because the
# clock port's driver would be counted into every arc.
set sdc_copy $views/sdc
file mkdir $sdc_copy
foreach sdc [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set in [open $sdc]
  set out [open $sdc_copy/[file tail $sdc] w]
  foreach line [split [read $in] \n] {
    if { ![regexp {^\s*set_driving_cell\M} $line] } {
      puts $out $line
    }
  }
  close $in
  close $out
}
set sdc_file $sdc_copy/[file tail $::env(SDC_FILE)]

set design_database $::env(RESULTS_DIR)/final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
# The top's drop analysis loads a block at the centre of each supply pin
# shape. Whole M5 straps put a lane's current on one row across its middle, so
# the view gives each strap as pieces of one M6 pitch, overlapping so that
# every via of the top lands inside one piece. The metal is unchanged.
proc split_supply_pins { block length overlap } {
  set dbu [$block getDefUnits]
  set piece [expr { round($length * $dbu) }]
  set margin [expr { round($overlap * $dbu) }]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set count [expr { max(1, int(round(double($y1 - $y0) / $piece))) }]
        set step [expr { double($y1 - $y0) / $count }]
        for { set k 0 } { $k < $count } { incr k } {
          set bottom [expr { max($y0, round($y0 + $k * $step) - $margin) }]
          set top [expr { min($y1, round($y0 + ($k + 1) * $step) + $margin) }]
          odb::dbBox_create $pin $layer $x0 $bottom $x1 $top
        }
      }
      $pin setPlacementStatus $status
    }
  }
}

# The top keeps its M9 straps whole, because the pieces follow the top's own
# M6 pitch and the parent's grid is not known here.
if { $corner eq "ss" } {
  if { $::env(PARTITIONS) eq "" } {
    split_supply_pins [ord::get_db_block] 5.4 0.25
  }
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

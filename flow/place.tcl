set design_database $::env(RESULTS_DIR)/floorplan.odb
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Pin-dense cells of a partition can keep a free site on each side, where
# their pins took more nets than the M2 tracks over the cell hold.
pad_cells

# Port registers. A register that takes an input port, with the port buffer
# before it, stands beside its pin. The placer drew such registers to their
# logic, up to 97 um from the pin, and the port budget leaves no time for that
# wire. A register whose pin lies behind a macro stands on the far side of it,
# so that the wire crosses the macro on the layer above it. Set beside the
# macro, the wires ran along the core edge under the macros and overflowed
# there. Output registers move only where their pin lies behind a macro.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

# cells from a port to its register, or nothing where no register is near
proc port_chain { bterm } {
  set direction [$bterm getIoType]
  set chain {}
  set net [$bterm getNet]
  # synthesis leaves up to a buffer and an inverter between a register and its output
  set reach [expr { $direction eq "INPUT" ? 3 : 5 }]
  for { set depth 0 } { $depth < $reach } { incr depth } {
    if { $direction eq "INPUT" } {
      set next [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
    } else {
      set next [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }]
    }
    if { [llength $next] != 1 } { break }
    set cell [lindex $next 0]
    lappend chain $cell
    if { [[$cell getMaster] isSequential] } { return $chain }
    if { $direction eq "INPUT" } {
      set nets [lmap iterm [$cell getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getNet] : [continue] } }]
    } else {
      set nets [lmap iterm [$cell getITerms] { expr { [$iterm isInputSignal] ? [$iterm getNet] : [continue] } }]
    }
    if { [llength $nets] != 1 || [lindex $nets 0] eq "NULL" } { break }
    set net [lindex $nets 0]
  }
  return {}
}

# the spot nearest to a pin outside every macro, as {behind x y}
proc port_spot { bterm master } {
  global core blocked
  set pin [$bterm getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin_x [expr { min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width) }]
  set pin_y [expr { min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height) }]
  set behind 0
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $pin_x < $x1 && $pin_x + $width > $x0 && $pin_y < $y1 && $pin_y + $height > $y0 } {
      set behind 1
    }
  }
  set candidates [list [list $pin_x $pin_y]]
  set across_rows [expr { [$pin yMax] <= [$core yMin] || [$pin yMin] >= [$core yMax] }]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $across_rows } {
      lappend candidates [list $pin_x [expr { $y0 - $height }]] [list $pin_x $y1]
    } else {
      lappend candidates [list [expr { $x0 - $width }] $pin_y] [list $x1 $pin_y]
    }
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate x y
    if { $x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax] } {
      continue
    }
    set free 1
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if { $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0 } {
        set free 0
        break
      }
    }
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $free && (![llength $best] || $distance < [lindex $best 0]) } {
      set best [list $distance $x $y]
    }
  }
  if { ![llength $best] } { return {} }
  return [list $behind [lindex $best 1] [lindex $best 2]]
}

# port registers to their spots, as {inputs outputs} moved; status FIRM holds
# them through a placement, PLACED leaves them to legalization
proc place_port_registers { status behind_only } {
  set block [ord::get_db_block]
  set inputs 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if { $direction ni {INPUT OUTPUT} || [$bterm getNet] eq "NULL" } { continue }
    set chain [port_chain $bterm]
    if { ![llength $chain] } { continue }
    set spot [port_spot $bterm [[lindex $chain end] getMaster]]
    if { ![llength $spot] } { continue }
    lassign $spot behind x y
    if { !$behind && ($behind_only || $direction eq "OUTPUT") } { continue }
    foreach inst $chain {
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
    incr [expr { $direction eq "INPUT" ? "inputs" : "outputs" }]
  }
  return [list $inputs $outputs]
}

# The registers of ports behind macros are held at their spots through the
# first placement. Moved there after it, the tile fetch's link registers left
# their logic in the pockets between the north macros, whose mouths then
# overflowed.
if { ![llength $::env(PARTITIONS)] } {
  lassign [place_port_registers FIRM 1] inputs outputs
  puts "place: $inputs input and $outputs output port registers behind macros held at their spots"
}

# first placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
if { [llength $::env(PARTITIONS)] } {
  source flow/channel.tcl
  block_channel
  place_out_of_channel
  clear_soft_blockages
}

# port buffers and port registers
buffer_ports -inputs -outputs
source flow/port_buffers.tcl
keep_port_buffers
if { ![llength $::env(PARTITIONS)] } {
  lassign [place_port_registers PLACED 0] inputs outputs
  puts "place: $inputs input port registers moved beside their pins"
  puts "place: $outputs output port registers moved to the far side of the macros before their pins"
}

# scan chains
source flow/scan_stitch.tcl
buffer_bare_ports $::env(SCAN_OUT_BUFFER)
keep_port_buffers

# electrical and setup repair, legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup

# setup repair removes buffers that slew still needs
repair_design
detailed_placement
clear_straps
if { [llength $::env(PARTITIONS)] } {
  clear_soft_blockages
}
optimize_mirroring
check_placement

# placed timing, slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

source flow/vt_report.tcl
report_vt_mix $reports/place_vt.rpt

write_db $::env(RESULTS_DIR)/place.odb
write_def $::env(RESULTS_DIR)/place.def
write_verilog $::env(RESULTS_DIR)/place.v

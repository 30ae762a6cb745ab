set corners $::env(CORNERS)
set design_database $::env(RESULTS_DIR)/route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

source flow/route_tools.tcl

# Worst setup and hold over both corners and the electrical misses, on the
# extracted wires. The constraints are read again on the extracted wires,
# because the port budgets count from a register that the constraints pick
# at the mean clock arrival, as sign-off picks it.
proc extracted_figures { spef } {
  global corners
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  free_test_inputs
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  hold_test_inputs
  return [dict create setup [worst_slack -max] hold [worst_slack -min] electrical $electrical]
}

# Whether a layout is better than another: fewer electrical misses first,
# then hold up to its margin, then setup. Hold comes ahead of setup because
# the flow reads hold up to 5 ps better than sign-off and setup mostly worse,
# and a layout whose setup falls under 0 ps is never taken for hold.
proc better { after before } {
  global hold_margin
  if { [dict get $after electrical] != [dict get $before electrical] } {
    return [expr { [dict get $after electrical] < [dict get $before electrical] }]
  }
  set hold_after [expr { min([dict get $after hold], $hold_margin) }]
  set hold_before [expr { min([dict get $before hold], $hold_margin) }]
  set setup_after [dict get $after setup]
  set setup_before [dict get $before setup]
  if { $setup_after < min($setup_before, 0.0) } {
    return 0
  }
  if { abs($hold_after - $hold_before) > 0.05 } {
    return [expr { $hold_after > $hold_before }]
  }
  return [expr { $setup_after > $setup_before }]
}

proc describe { figures } {
  return [format "setup %.1f ps, hold %.1f ps, %d electrical misses" \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures electrical]]
}

# Detailed routing can take a net well past its global route round a crowded
# channel, and paths that met their limits on the global routes then miss
# them (the tile fetch's staging bank reads, -23 ps of setup, and three nets
# over the slew limit in run r14). On the extracted wires the stage repairs as
# the route stage does: slew and load with their margin, setup by sizing and
# by taking out buffers, then hold, then slew and load again for the hold
# buffers. The nets of every new, changed or removed cell are routed again.
# The margins cover the difference between the flow's and sign-off's timing
# of the same layout, derived in the timing document. The result is kept only
# if it is better, else the routed layout goes on.
set_extraction_rules_file $::env(EXTRACTION_RULES)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set slew_margin $::env(ROUTE_SLEW_MARGIN)
set figures [extracted_figures $results/eco_extracted.spef]
puts "eco: [describe $figures] after routing"
set best $figures
set kept $results/route
set faults_before [llength [check_faults $reports/eco_timing_before.rpt]]

# Each pass repairs the layout that the pass before left, since the wires that
# are redrawn move the figures by some ps and can bring new slew misses (3 in
# the tile fetch of run r31). At most ECO_TIMING_PASSES passes, while a margin
# is missed. A layout that meets every margin after routing is kept as it is.
#
# Only the nets that a pass changed are routed again: those of new, resized
# and moved cells and every net whose pins changed lose their wires inside the
# incremental global route, and the detailed router redraws them on the wires
# that are left. Where it leaves faults, every wire is drawn anew from a new
# global route with the spreading rounds, as in the route stage.
proc net_pins { } {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

set passes 0
for { set pass 1 } { $pass <= $::env(ECO_TIMING_PASSES) } { incr pass } {
  if { [dict get $figures setup] >= $setup_margin && [dict get $figures hold] >= $hold_margin
       && [dict get $figures electrical] == 0 } {
    break
  }
  set start [clock seconds]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins]

  global_route -start_incremental
  repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin
  pad_cells
  detailed_placement

  # new, resized and moved cells, and removed ones
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] } {
      lappend changed $inst
    } elseif { [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
    dict unset cells $name
  }
  set names [cell_nets $changed]
  dict for { name pins } [net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
      lappend names $name
    }
  }
  destroy_wires $names
  global_route -end_incremental

  # the repair takes the wires off the nets that it changes, so the nets to
  # route are counted as those left without wires
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr rerouted
    }
  }
  puts "eco: timing pass $pass, [llength $changed] cells changed, [dict size $cells] removed, $rerouted nets to reroute"
  # a pass that changes no cell would draw the same wires again
  if { [llength $changed] == 0 && [dict size $cells] == 0 } {
    break
  }
  incr passes

  detailed_route -output_drc $reports/eco_timing_drc.rpt -verbose 1
  set faults [finish_route]
  puts "eco: $faults routing faults after the reroute of pass $pass"
  if { $faults > 0 } {
    set faults [spread_rounds $reports eco_timing [route_afresh $reports eco_timing new]]
    puts "eco: $faults routing faults after routing pass $pass afresh"
  }
  puts [format "eco: pass %d took %.1f min" $pass [expr { ([clock seconds] - $start) / 60.0 }]]

  set figures [extracted_figures $results/eco_extracted.spef]
  puts "eco: [describe $figures] after timing pass $pass"
  if { $faults <= $faults_before && [better $figures $best] } {
    set best $figures
    set kept $results/timed_work
    write_def $kept.def
    write_db $kept.odb
  }
}
if { $passes == 0 } {
  puts "eco: no timing pass changed a cell"
}
puts "eco: [describe $best] kept"

# a copy keeps its source's date
foreach suffix {def odb} {
  file copy -force $kept.$suffix $results/timed.$suffix
  file mtime $results/timed.$suffix [clock seconds]
}

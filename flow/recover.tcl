set corners $::env(CORNERS)
set design_database $::env(RESULTS_DIR)/timed.odb
source flow/load.tcl
source flow/vt_report.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
source flow/route_tools.tcl

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set steps $::env(RECOVER_STEPS)
foreach step $steps {
  if { $step ni {vt size} } {
    error "recover: no step $step"
  }
}

# The constraints are read again on the extracted wires, as in the ECO
# stage's timing step, because the port budgets count from a register picked
# at the mean clock arrival.
proc extract { } {
  global corners results
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
  write_spef $results/recover_extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $results/recover_extracted.spef
  }
  hold_test_inputs
}

proc electrical_misses { } {
  free_test_inputs
  set count [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  hold_test_inputs
  return $count
}

# SLVT share of the logic cells, as the sign-off check counts it
proc figures { } {
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [dict create slvt [dict get $counts SL] cells $total \
    share [expr { 100.0 * [dict get $counts SL] / $total }] \
    setup [worst_slack -max] hold [worst_slack -min] electrical [electrical_misses]]
}

proc describe { figures } {
  return [format "SLVT %d of %d cells (%.1f%%), setup %.1f ps, hold %.1f ps, %d electrical misses" \
    [dict get $figures slvt] [dict get $figures cells] [dict get $figures share] \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures electrical]]
}

# worst setup and hold slack through a cell
proc cell_slack { inst } {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if { $late ne "" && $late < $setup } { set setup $late }
    if { $early ne "" && $early < $hold } { set hold $early }
  }
  return [list $setup $hold]
}

# Swaps given as {instance new old}, tried in batches. A batch stands if the
# worst setup and hold stay at their margins (or where they stood, if that
# was lower), no electrical miss is added and every swapped cell keeps the
# setup margin. A batch that fails is split in two and each half tried
# again, down to single cells, which are taken back if they fail. Misses are
# counted here with the test inputs held, because freeing them reads the
# constraints again and times the whole level anew; the figures before and
# after count them freed.
proc try_swaps { swaps limits } {
  global setup_margin
  if { ![llength $swaps] } {
    return {}
  }
  foreach swap $swaps {
    replace_cell [lindex $swap 0] [lindex $swap 1]
  }
  set passed [expr { [worst_slack -max] >= [dict get $limits setup] && [worst_slack -min] >= [dict get $limits hold] }]
  if { $passed } {
    foreach swap $swaps {
      if { [lindex [cell_slack [lindex $swap 0]] 0] < $setup_margin } {
        set passed 0
        break
      }
    }
  }
  if { $passed && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= [dict get $limits electrical] } {
    return $swaps
  }
  foreach swap $swaps {
    replace_cell [lindex $swap 0] [lindex $swap 2]
  }
  if { [llength $swaps] == 1 } {
    return {}
  }
  set half [expr { [llength $swaps] / 2 }]
  return [concat [try_swaps [lrange $swaps 0 $half-1] $limits] [try_swaps [lrange $swaps $half end] $limits]]
}

proc swap_in_batches { swaps limits } {
  set kept {}
  for { set first 0 } { $first < [llength $swaps] } { incr first 100 } {
    lappend kept {*}[try_swaps [lrange $swaps $first [expr { $first + 99 }]] $limits]
  }
  return $kept
}

# Candidates go from the most slack down, and only cells that keep twice
# the setup margin before the swap are tried, since a swap on a path near its
# margin rarely stands and every failed batch is timed again. A smaller cell
# must fit inside the outline of the one it replaces.
proc candidates { replacement } {
  global setup_margin
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [$inst isFixed] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set other [$replacement [$master getName]]
    if { $other eq "" } {
      continue
    }
    set other_master [[ord::get_db] findMaster $other]
    set cells [get_lib_cells -quiet */$other]
    if { $other_master eq "NULL" || ![llength $cells] || [get_property [lindex $cells 0] dont_use]
         || [$other_master getWidth] > [$master getWidth] } {
      continue
    }
    set slack [lindex [cell_slack [$inst getName]] 0]
    if { $slack >= 2 * $setup_margin } {
      lappend found [list [$inst getName] $other [$master getName] $slack]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 3 $found] { lrange $entry 0 2 }]
}

proc lower_threshold { name } {
  if { [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other] } {
    return $other
  }
  return ""
}

proc smaller_drive { name } {
  set steps {16 12 12 8 8 6 6 5 5 4 4 3 3 2 2 1}
  if { [regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> function strength suffix library]
       && [dict exists $steps $strength] } {
    return "${function}x[dict get $steps $strength]$suffix$library"
  }
  return ""
}

extract
set before [figures]
puts "recover: [describe $before] before"
set limits [dict create \
  setup [expr { min($setup_margin, [dict get $before setup]) }] \
  hold [expr { min($hold_margin, [dict get $before hold]) }] \
  electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]]
set start [clock seconds]

# SLVT cells to LVT, which has the same outline and pins
set swapped {}
if { "vt" in $steps } {
  set swaps [candidates lower_threshold]
  set swapped [swap_in_batches $swaps $limits]
  puts "recover: [llength $swapped] of [llength $swaps] SLVT cells to LVT"
}

# Smaller drive strengths. A smaller cell keeps its origin and fits inside
# the outline that it had, so the placement stays legal, but its pins move
# and its nets are routed again.
set resized {}
if { "size" in $steps } {
  puts "recover: [describe [figures]] after the threshold swaps"
  set swaps [candidates smaller_drive]
  global_route -start_incremental
  set resized [swap_in_batches $swaps $limits]
  set names [cell_nets [lmap swap $resized { $block findInst [lindex $swap 0] }]]
  set rerouted [destroy_wires $names]
  global_route -end_incremental
  puts "recover: [llength $resized] of [llength $swaps] cells to a smaller drive, $rerouted nets to reroute"
  if { [llength $resized] } {
    detailed_route -output_drc $reports/recover_drc.rpt -verbose 1
    set faults [finish_route]
    puts "recover: $faults routing faults after the reroute"
    if { $faults > 0 } {
      set faults [spread_rounds $reports recover [route_afresh $reports recover new]]
      puts "recover: $faults routing faults after routing afresh"
    }
    extract
  }
}

set after [figures]
puts "recover: [describe $after] after"
puts [format "recover: took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

set report [open $reports/recover.rpt w]
puts $report [format "%-15s %12s %12s" "" before after]
foreach {key label unit} {slvt "SLVT" "" cells "logic" "" share "SLVT share" % setup "setup" ps hold "hold" ps electrical "electrical" ""} {
  puts $report [format "%-15s %12s %12s %s" $label [format %.3f [dict get $before $key]] [format %.3f [dict get $after $key]] $unit]
}
puts $report "SLVT to LVT: [llength $swapped]"
puts $report "smaller drive: [llength $resized]"
close $report
report_vt_mix $reports/recover_vt.rpt

# The swaps were timed on the wires that they had, so only a reroute of
# smaller cells can leave a margin missed here, and such a layout is not
# passed on.
if { [dict get $after setup] < [dict get $limits setup] || [dict get $after hold] < [dict get $limits hold]
     || [dict get $after electrical] > [dict get $before electrical] } {
  error "recover: the recovered layout misses a margin: [describe $after]"
}

write_db $results/timed.odb
write_def $results/timed.def

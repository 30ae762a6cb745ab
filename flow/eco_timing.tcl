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

# signal and clock nets of cells
proc cell_nets { cells } {
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# wires of named nets, inside an incremental global route
proc destroy_wires { names } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# setup on the extracted wires of both corners
proc extracted_setup { spef } {
  global corners
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return [worst_slack -max]
}

# Detailed routing can take a net well past its global route round a crowded
# channel, and paths that met setup on the global routes then miss it (the
# tile fetch's staging bank reads, -23 ps in run r14's first build). On the
# extracted wires the cells of the failing paths take other sizes, without
# new buffers or moves, and the nets of every changed cell are routed again.
# The step aims at a margin, because sign-off reads setup a few ps apart from
# the flow. The result is kept only if it is better, else the routed layout
# goes on.
set_extraction_rules_file $::env(EXTRACTION_RULES)
set margin $::env(ECO_SETUP_MARGIN)
set setup_before [extracted_setup $results/eco_extracted.spef]
puts "eco: setup [format %.1f $setup_before] ps after routing"
set kept $results/route
if { $setup_before < $margin } {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  detailed_placement
  set changed {}
  foreach inst [$block getInsts] {
    if { ![dict exists $masters [$inst getName]]
         || [dict get $masters [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      lappend changed $inst
    }
  }
  set destroyed [destroy_wires [cell_nets $changed]]
  global_route -end_incremental
  puts "eco: timing, [llength $changed] cells changed, $destroyed nets rerouted"
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_time_limit $::env(REROUTE_TIME_LIMIT)
  set setup_after [extracted_setup $results/eco_extracted.spef]
  puts "eco: setup [format %.1f $setup_after] ps after the timing step"
  if { $setup_after > $setup_before } {
    set kept $results/timed_work
    write_def $kept.def
    write_db $kept.odb
  }
}

# a copy keeps its source's date
foreach suffix {def odb} {
  file copy -force $kept.$suffix $results/timed.$suffix
  file mtime $results/timed.$suffix [clock seconds]
}


set corners $::env(CORNERS)
set design_database $::env(RESULTS_DIR)/cts.odb
source flow/load.tcl
source flow/vt_report.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# A full global route with its overflow, as {tracks, report entries}. The
# tracks come from the total of the router's final congestion table, and a
# route that prints none cannot be judged. The router writes the report only
# where overflow is left.
proc route_globally { report } {
  file delete $report
  tee -variable output [list global_route -congestion_report_file $report -verbose]
  if { ![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*\n} $output - tracks] } {
    error "route: no congestion table in the global route's output"
  }
  set entries 0
  if { [file exists $report] } {
    set text [read [set file [open $report]]][close $file]
    set entries [regexp -all -line {^violation type} $text]
  }
  if { ($tracks > 0) != ($entries > 0) } {
    error "route: the router reports $tracks tracks of overflow and $report $entries entries"
  }
  return [list $tracks $entries]
}

# global route, judged for overflow before anything else
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
lassign [route_globally $reports/congestion.rpt] tracks entries
puts "route: first global route overflow $tracks tracks"

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_wns.rpt
report_worst_slack -min -digits 1 > $reports/grt_whs.rpt
# Slew and load keep a margin for the detailed route. Nets that met their
# limits narrowly on the global routes missed them by up to 150 ps after
# detailed routing, where they detoured round the crowded channel. In the
# partitions the electrical repair runs again behind the hold repair, whose
# buffers it has not seen.
pad_cells
set margin $::env(ROUTE_SLEW_MARGIN)
global_route -start_incremental
repair_electrical -slew_margin $margin -cap_margin $margin
set setup_before [worst_slack -max]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# The setup repair is taken back whole when it leaves hold worse than it found
# it. At the top in run r27 the electrical repair had left hold at -8.6 ps, and
# a setup repair from -222 to +23 ps was taken back. Where setup stands as it
# was, short of the margin, with hold missed, hold is repaired first and setup
# again. Elsewhere the order stays as in runs r21 and r27: with hold first in
# every case, the tile fetch of run r28 kept 30 router faults after the ECO
# stage, and one build does not show whether the order was the cause.
set setup_after [worst_slack -max]
if { $setup_after < $::env(SETUP_SLACK_MARGIN) && abs($setup_after - $setup_before) < 0.05 && \
     [worst_slack -min] < 0 } {
  puts [format "route: setup repair left %.1f ps with hold at %.1f ps; hold first, then setup again" \
    $setup_after [worst_slack -min]]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options
if { ![llength $::env(PARTITIONS)] } {
  repair_electrical -slew_margin $margin -cap_margin $margin
}
detailed_placement
clear_straps
global_route -end_incremental

# The incremental route after the repair patches only the nets that the
# repair touched, with no rounds against congestion. In the tile fetch of run
# r49 it left 168 tracks of overflow where the first route had 3, so the
# whole design is routed again.
set repaired [route_globally $reports/congestion_repaired.rpt]

# Legalizing and rerouting after the repair moved registers on the clock
# nets, and one input port's path of the tile fetch lost 8 ps of hold. A
# second hold repair runs where hold fell under half its margin.
# The partitions only: at the top these steps were not tried.
estimate_parasitics -global_routing
if { ![llength $::env(PARTITIONS)] && [worst_slack -min] < $::env(HOLD_SLACK_MARGIN) / 2.0 } {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options
  repair_electrical -slew_margin $margin -cap_margin $margin
  detailed_placement
  clear_straps
  global_route -end_incremental
  set repaired [route_globally $reports/congestion_repaired.rpt]
}

# Detailed routing starts only from a global route without overflow. The
# router does open an overflow of a few tracks, but a layout that needs it is
# not one to judge: set ALLOW_ROUTE_OVERFLOW=1 for a trial all the same.
lassign $repaired tracks entries
puts "route: global route overflow after repair $tracks tracks"
if { $tracks > 0 } {
  if { !$::env(ALLOW_ROUTE_OVERFLOW) } {
    error "route: the global route ends with $tracks tracks of overflow\
      ($reports/congestion_repaired.rpt); detailed routing not started"
  }
  puts "route: WARNING detailed routing starts from a global route with overflow, ALLOW_ROUTE_OVERFLOW=1"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/grt_repaired_wns.rpt
report_worst_slack -min -digits 1 > $reports/grt_repaired_whs.rpt
report_tns -digits 1 > $reports/grt_repaired_tns.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold.rpt

# Detailed route, without a time limit, so that the wires depend on the
# inputs and the thread count alone. The router ends a first call by itself,
# with or without faults left. A further call on the same wires was seen to
# restart without end at one fault (lane, 106 new starts in four minutes), so
# faults left here get rounds of spreading, each drawing every wire anew
# (flow/route_tools.tcl). Faults left after them go to the ECO stage.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set faults [finish_route]
puts "route: $faults routing faults"

source flow/route_tools.tcl
set faults [spread_rounds $reports route $faults]
puts "route: $faults routing faults after spreading"

# Antennas: the kit's LEF gives no antenna rules, so the check is expected to
# find nothing, and a violation would be mended with metal bridges alone.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if { $antennas > 0 } {
  repair_antennas $::env(DIODE_CELL) -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "route: $antennas antenna violations"
report_vt_mix $reports/route_vt.rpt

write_db $::env(RESULTS_DIR)/route.odb
write_def $::env(RESULTS_DIR)/route.def

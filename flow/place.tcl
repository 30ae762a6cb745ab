set design_database $::env(RESULTS_DIR)/floorplan.odb
source flow/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# first placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains
source flow/scan_stitch.tcl

# electrical and setup repair, legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup
# setup repair removes buffers that slew still needs
repair_design
detailed_placement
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

set corners $::env(CORNERS)
set design_database $::env(RESULTS_DIR)/place.odb
source flow/load.tcl
source flow/clock_tools.tcl
source flow/vt_report.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# the top's H-tree to the partitions, and the net of its own tree
if { [llength $::env(PARTITIONS)] } {
  source $::env(RESULTS_DIR)/htree.tcl
  set tree_nets [list $htree_top_net [clock_load_net hclk]]
}

# Register trees, memories hung on them afterwards. A partition's tree is
# built from the clock port, because a tree built on a given net leaves the
# nets behind its clock gates unbuffered.
set memory_clocks [detach_memory_clocks]
set tree_roots {}
if { [llength $::env(PARTITIONS)] } {
  set tree_roots [list -clk_nets [lmap net $tree_nets { $net getName }]]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  {*}$tree_roots -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
attach_memory_clocks $memory_clocks [lindex $::env(CTS_BUFFERS) end]

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partitions share one insertion delay, and the top's registers follow the taps
if { [llength $::env(PARTITIONS)] } {
  pad_clock_net $htree_top_net [expr { $htree_tap_arrival + $::env(CLOCK_INSERTION) }] $::env(HTREE_PAD_BUFFER)
} else {
  pad_clock_net [[$block findBTerm clk] getNet] $::env(CLOCK_INSERTION) [lindex $::env(CTS_BUFFERS) 0]
}
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt

# scan shift hold at the top, ahead of the functional repair
if { [llength $::env(PARTITIONS)] } {
  source flow/shift_hold.tcl
}

# setup and hold repair at both corners
pad_cells
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options
detailed_placement
clear_straps
if { [llength $::env(PARTITIONS)] } {
  source flow/channel.tcl
  clear_soft_blockages
}
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 > $reports/cts_whs.rpt
report_tns -digits 1 > $reports/cts_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
report_vt_mix $reports/cts_vt.rpt

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def

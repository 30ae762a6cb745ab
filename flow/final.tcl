set corners $::env(CORNERS)
set design_database $::env(ROUTED_DATABASE)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -report_file_name $reports/final_placement.rpt
# the report is written only for violations, so an empty one stands for none
if { ![file exists $reports/final_placement.rpt] } {
  close [open $reports/final_placement.rpt w]
}

# parasitics of the routed layout for every corner
# Faults that the router left are reported below and do not stop the
# extraction, so that timing and views can still be judged.
set_extraction_rules_file $::env(EXTRACTION_RULES)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -allow_connection_faults
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# The port budgets count from a register at the mean clock arrival, which
# the constraints pick when they are read. Read again on the extracted wires,
# they pick it as sign-off does.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# final timing, worst over both corners, and the worst paths of each corner
report_worst_slack -max -digits 1 > $reports/final_wns.rpt
report_worst_slack -min -digits 1 > $reports/final_whs.rpt
report_tns -max -digits 1 > $reports/final_tns.rpt
report_tns -min -digits 1 > $reports/final_hold_tns.rpt
foreach corner $corners {
  report_checks -path_delay max -scene $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/final_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_clock_latency -digits 1 > $reports/final_latency.rpt
free_test_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
hold_test_inputs
report_design_area > $reports/final_area.rpt

# routing faults
detailed_route -check_only -output_drc $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set faults [regexp -all -line {^violation type} [read $file]]
close $file
puts "final: $faults routing faults"
check_wiring

# unrouted signal nets and unconnected supply pins, for the flow gate
set unrouted 0
set unconnected 0
foreach net [[ord::get_db_block] getNets] {
  set terminals [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { [$net getSigType] ni {POWER GROUND} && $terminals > 1 && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
puts "final: $unrouted unconnected nets"
puts "final: $unconnected unconnected supplies"

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

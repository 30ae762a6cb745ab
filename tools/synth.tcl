proc env_list { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# libraries, slow corner first so that its time unit holds
read_liberty -dont_use [env_list DONT_USE_CELLS] {*}[env_list LIB_FILES] {*}[env_list MACRO_LIB_FILES]
read_lef {*}[env_list TECH_LEF] {*}[env_list SC_LEF] {*}[env_list MACRO_LEF_FILES]
source $::env(SET_RC_TCL)
set_tie_cells -per_port -high [env_list TIEHI_CELL_AND_PORT] -low [env_list TIELO_CELL_AND_PORT]

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set options [list -top $top -ignore_assertions]
foreach dir [env_list VERILOG_INCLUDE_DIRS] { lappend options -include $dir }
foreach { name value } [env_list VERILOG_TOP_PARAMS] { lappend options -parameter $name=$value }
foreach module [env_list SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}[env_list VERILOG_FILES]

# Synchronizers stay whole so that scan can find their stages. A pattern that
# fits no module only warns, which suits partitions without synchronizers.
foreach module [env_list SYNCHRONIZER_MODULES] {
  set_keep_hierarchy $module*
}

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)
# late derate above the layout's to leave room for placement
set_timing_derate -late $::env(SYNTH_LATE_DERATE)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $reports/synth_results.rpt
report_estimate > $reports/synth_estimate.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_checks.rpt
write_netlist $results/synth.v

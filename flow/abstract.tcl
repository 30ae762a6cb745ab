set corner $::env(CORNER)
set level $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/abstract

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
if { $corner eq "ss" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

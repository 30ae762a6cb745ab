set level $::env(DESIGN_NAME)
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set results $::env(RESULTS_DIR)

set design_database $results/final.odb
set sdc_file [file dirname $::env(SDC_FILE)]/$level.$mode.sdc
set corners {ss tt ff}
source flow/load.tcl
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}

# The port budgets count from a register near the mean clock arrival. It is
# chosen here on the extracted layout over all three corners, because the
# written file serves each of them.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views/$level.$mode.sdc

# With several corners loaded the driving cells are written with the slow
# library's name, which no other corner has, so the name is taken out.
set file [open $views/$level.$mode.sdc]
set text [read $file]
close $file
set file [open $views/$level.$mode.sdc w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $file

# netlists, in the functional session only
# Physical-only cells are the masters without a timing view, such as fill,
# decap and tap cells.
if { $mode eq "func" } {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [get_lib_cells -quiet */[$master getName]] eq "" } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$level.v
  write_verilog -include_pwr_gnd $views/$level.pg.v
}

set design_database $::env(RESULTS_DIR)/timed.odb
source flow/load.tcl
set reports $::env(REPORTS_DIR)
set tag $::env(LEAKAGE_TAG)

# leakage needs no wires or activity
report_power -digits 4 > $reports/leakage_$tag.rpt
set file [open $reports/leakage_$tag.rpt]
set text [read $file]
close $file
set leakage {}
foreach line [split $text \n] {
  if { [regexp {^(Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group watts] } {
    dict set leakage $group [expr { $watts * 1e6 }]
  }
}
if { ![dict exists $leakage Total] || ![dict exists $leakage Macro] } {
  error "leakage: no total or macro line in $reports/leakage_$tag.rpt"
}
puts [format "leakage: %.2f uW at TT %s recovery, %.2f uW of it in the standard cells" \
  [dict get $leakage Total] $tag [expr { [dict get $leakage Total] - [dict get $leakage Macro] }]]

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

set passed 1
foreach { side kind } {max setup min hold} {
  if { [catch { set slack [worst_slack -$side] } message] } {
    give_up "no $kind slack: $message"
  }
  set verdict [expr { $slack >= 0 ? "PASS" : "FAIL" }]
  if { $slack < 0 } {
    set passed 0
  }
  puts [format "CHECK flat_timing.%s.%s.%s %s %.1fps 0ps" $mode [string tolower $corner] $kind $verdict $slack]
}

# worst paths, for the record
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
exit [expr { !($passed && $annotated) }]

set level $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)

# the corner's cells and memories, and the partitions' own views
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MEMORY_LIB_FILES)] {
  read_liberty $lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty [file dirname $views]/$partition/${partition}_$corner.lib
}

read_verilog $views/$level.v
if { ![link_design -no_black_boxes $level] } {
  puts "handoff check: $level.v has cells without a timing view"
  exit 1
}
# Parasitics and constraints must read without a warning, because a net or
# pin that is not found only warns and leaves its part out.
proc read_without_warnings { command } {
  with_output_to_variable messages { uplevel 1 $command }
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if { $warnings } {
    puts "handoff check: $warnings warnings from $command"
    exit 1
  }
}
read_without_warnings [list read_spef $views/${level}_typical.spef]
read_without_warnings [list read_sdc $views/$level.$mode.sdc]

# Every driver with a load must have parasitics. Outputs that drive no net,
# such as spare memory bits, have no wire and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
  puts "handoff check: no count of unannotated drivers in: $annotation"
  exit 1
}
set unannotated 0
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { [regexp {^Found \d+ (.*) drivers} $name -> section] || $name eq "" || $section ne "unannotated" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    puts "handoff check: unannotated driver $name not found"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 } {
    incr unannotated
    puts "handoff check: $name drives a load without parasitics"
  }
}
if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  set partial 0
}

check_setup -verbose
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_tns -max -digits 1
puts "handoff check: $level $mode $corner setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
puts "handoff check: $listed drivers without parasitics, $unannotated of them with a load, $partial in part"
exit [expr { $unannotated + $partial > 0 }]

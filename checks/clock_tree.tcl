set check_name clock_tree
source [file join [file dirname [info script]] flat_load.tcl]

set tap_spread_limit 15.0
set skew_limit 120.0
set insertion_limit 650.0

proc judge { name figure limit } {
  global passed
  set verdict [expr { $figure <= $limit ? "PASS" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set passed 0
  }
  puts [format "CHECK clock_tree.%s %s %.1fps %.0fps" $name $verdict $figure $limit]
}

# clock arrival at every register clock pin, by clock
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_property $clock name] [list $arrival [get_full_name $pin]]
  }
}
if { ![dict exists $arrivals clk] } {
  give_up "no register is clocked by clk"
}

# The first pin inside a partition on the way back from one of its registers is
# its clock tap.
proc tap_pin { prefix pin } {
  set tap $pin
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $tap] -filter "direction==output"]
    if { [llength $driver] != 1 } { break }
    set cell [get_cells -of_objects $driver]
    if { ![string match "$prefix/*" [get_full_name $cell]] } { break }
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    set clock_inputs [lsearch -all -inline -glob [lmap input $inputs { get_full_name $input }] */CLK]
    if { [llength $clock_inputs] == 1 } {
      set tap [get_pins [lindex $clock_inputs 0]]
    } elseif { [llength $inputs] == 1 } {
      set tap $inputs
    } else {
      break
    }
  }
  return $tap
}

set passed 1
set taps {}
foreach { instance level } $partitions {
  set register ""
  foreach entry [dict get $arrivals clk] {
    if { [string match "$instance/*" [lindex $entry 1]] } {
      set register [lindex $entry 1]
      break
    }
  }
  if { $register eq "" } {
    give_up "no register of $instance is clocked by clk"
  }
  set tap [tap_pin $instance [get_pins $register]]
  set arrival [get_property $tap arrival_max_rise]
  puts [format "clock_tree: tap of %s at %s, %.1f ps" $instance [get_full_name $tap] $arrival]
  lappend taps $arrival
}
set taps [lsort -real $taps]
judge clk.tap_spread [expr { [lindex $taps end] - [lindex $taps 0] }] $tap_spread_limit

dict for { clock entries } $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts [format "clock_tree: %s reaches %d register pins, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock [llength $entries] $earliest $earliest_pin $latest $latest_pin]
  judge $clock.skew [expr { $latest - $earliest }] $skew_limit
  judge $clock.insertion $latest $insertion_limit
}
exit [expr { !($passed && $annotated) }]

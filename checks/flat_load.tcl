proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc give_up { reason } {
  global check_name
  puts "$check_name: $reason"
  puts "CHECK $check_name FAIL not-run -"
  exit 1
}

set build [setting CHECK_BUILD build]
set stage [setting CHECK_STAGE final]
set corner [string toupper [setting CORNER ss]]
set mode [setting MODE func]
set partitions {u_lane_0 grs_lane u_lane_1 grs_lane u_lane_2 grs_lane u_lane_3 grs_lane u_tile_fetch grs_tile_fetch}

# inputs
set sdc [setting CHECK_CONSTRAINTS constraints]/grs_top.$mode.sdc
set missing {}
foreach path [list $sdc] {
  if { ![file readable $path] } { lappend missing $path }
}
foreach level {grs_top grs_lane grs_tile_fetch} {
  foreach suffix {v spef} {
    if { ![file readable $build/$level/$stage.$suffix] } { lappend missing $build/$level/$stage.$suffix }
  }
}
if { ![info exists ::env(${corner}_LIB_FILES)] } {
  lappend missing "${corner}_LIB_FILES"
}
if { [llength $missing] } {
  give_up "missing [join $missing {, }]"
}

# libraries, the macros' from beside the cells'
if { [catch {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
  }
  set lib_dir [file dirname [lindex $::env(${corner}_LIB_FILES) 0]]
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }

  # both levels as one netlist
  read_verilog $build/grs_lane/$stage.v
  read_verilog $build/grs_tile_fetch/$stage.v
  read_verilog $build/grs_top/$stage.v
  link_design grs_top

  # parasitics of each level
  read_spef $build/grs_top/$stage.spef
  foreach { instance level } $partitions {
    read_spef -path $instance $build/$level/$stage.spef
  }

  # port budgets count from the mean arrival once the tree is built, as in
  # the sign-off command's timing
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message] } {
  give_up "could not load the design: $message"
}

# The top's clk ports count from the mean clock arrival at the top's own
# registers, which is the reference of the top's own sessions and of the hub's
# clock window ("Mattole-GRS integration notes", "Clocks"). There the
# partitions are views without registers. Read flat, the helper's mean would
# also take in the partitions' registers, which the tree clocks earlier. The
# constraints are read again with the top register nearest that mean as the
# reference; a second set_input_delay or set_output_delay on a port and clock
# replaces the first.
proc clk_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if { $at < 0 || [scan [string range $text [expr { $at + 10 }] end] %f:%f early late] != 2 } {
    error "no clk arrival at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2 }]
}
if { [catch {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [$pin instance]
    if { [regexp {^(u_lane_[0-3]|u_tile_fetch)/} $name] || [get_property $cell is_macro] } { continue }
    if { 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }] } { continue }
    dict set arrivals $name [clk_arrival $pin]
  }
  if { [dict size $arrivals] == 0 } {
    error "the top has no register on clk"
  }
  set top_mean [expr { [tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals] }]
  set reference ""
  dict for { name time } $arrivals {
    if { $reference eq "" || abs($time - $top_mean) < $gap } {
      set reference $name
      set gap [expr { abs($time - $top_mean) }]
    }
  }
  set ::grs_top_reference [list -clock clk -reference_pin [get_pins $reference]]
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message] } {
  give_up "no port reference at the top's registers: $message"
}
puts [format "%s: port reference %s, %.1f ps, mean of the top's %d clk registers %.1f ps" \
  $check_name $reference [clk_arrival [get_pins $reference]] [dict size $arrivals] $top_mean]
puts "$check_name: grs_top with its partitions, $stage netlists, mode $mode, corner $corner"

# A net that crosses a partition edge and misses its parasitics would be timed
# as an ideal wire, so every driver with a load must be annotated.
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_loads] loaded unused
foreach name $loaded {
  puts "$check_name: $name drives a load without parasitics"
}
set instances [dict keys $partitions]
lassign [unannotated_crossings $build/grs_top/$stage.spef $instances] checked crossings
foreach name $crossings {
  puts "$check_name: top net $name meets a partition and is not in the top's parasitics"
}
puts "$check_name: [expr { $checked - [llength $crossings] }] of $checked top nets with a load that meet a partition are in the top's parasitics"
set unannotated [expr { [llength $loaded] + [llength $crossings] }]
puts "$check_name: $unused unused outputs without a net are not counted"
set annotated [expr { $unannotated == 0 }]
puts "CHECK $check_name.[string tolower $mode].[string tolower $corner].annotation [expr { $annotated ? "PASS" : "FAIL" }] $unannotated 0"

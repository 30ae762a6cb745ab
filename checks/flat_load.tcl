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

set check_name clock_slew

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

# the limit, in the mode's constraints or in a file that they source
proc clock_slew_limit { path } {
  set folder [file dirname $path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if { [regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments] } {
      foreach word $arguments {
        if { [string is double -strict $word] } {
          return $word
        }
      }
      give_up "no value in $path: $line"
    }
    if { [regexp {^\s*source\s+.*?([\w.]+\.sdc)\]?\s*$} $line -> sourced]
         && [file readable $folder/$sourced] } {
      set limit [clock_slew_limit $folder/$sourced]
      if { $limit ne "" } {
        return $limit
      }
    }
  }
  return ""
}

set build [setting CHECK_BUILD build]
set stage [setting CHECK_STAGE final]
set constraints [setting CHECK_CONSTRAINTS constraints]
set level [setting LEVEL grs_top]
set mode [setting MODE func]
set corner [string tolower [setting CORNER tt]]
# the parasitics: the flow's own extraction, or the open extractor's
# (checks/extract_wires.tcl), which reads wires under a non-default rule at
# the layer's least width
set extraction [setting CHECK_EXTRACTION flow]
set item $check_name.$level.$mode.$corner.$extraction

set sdc $constraints/$level.$mode.sdc
if { ![file readable $sdc] } {
  give_up "no constraints $sdc"
}
set limit [clock_slew_limit $sdc]
if { $limit eq "" } {
  give_up "$sdc sets no set_max_transition -clock_path"
}

# inputs
switch -- $extraction {
  flow { set spef $build/$level/$stage.spef }
  open { set spef $build/checks/extraction/$level.$stage.spef }
  default { give_up "unknown extraction $extraction, not flow or open" }
}
set corner_libs [string toupper $corner]_LIB_FILES
set missing {}
foreach path [list $build/$level/$stage.v $spef] {
  if { ![file readable $path] } { lappend missing $path }
}
if { ![info exists ::env($corner_libs)] } {
  lappend missing $corner_libs
}
set partition_libs {}
if { $level eq "grs_top" } {
  foreach partition {grs_lane grs_tile_fetch} {
    lappend partition_libs $build/$partition/abstract/${partition}_$corner.lib
  }
}
foreach path $partition_libs {
  if { ![file readable $path] } { lappend missing $path }
}
if { [llength $missing] } {
  give_up "missing [join $missing {, }]"
}

# the level's own layout at one corner
if { [catch {
  foreach lib $::env($corner_libs) {
    read_liberty $lib
  }
  set lib_dir [file dirname [lindex $::env($corner_libs) 0]]
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach lib $partition_libs {
    read_liberty $lib
  }
  read_verilog $build/$level/$stage.v
  link_design $level
  read_sdc $sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
} message] } {
  give_up "could not load $level: $message"
}

# a clock net without parasitics would show an ideal slew
source [file join [file dirname [info script]] annotation.tcl]
lassign [unannotated_loads] loaded unused
if { [llength $loaded] > 0 } {
  puts "$check_name: without parasitics: [join $loaded {, }]"
  puts "CHECK $item FAIL unannotated -"
  exit 1
}

# every pin of the clock network, found from the register clock pins back to the
# clock ports through buffers, inverters and gates
set tree {}
set frontier [all_registers -clock_pins]
while { [llength $frontier] } {
  set next {}
  foreach pin $frontier {
    set name [get_full_name $pin]
    if { [dict exists $tree $name] } { continue }
    dict set tree $name $pin
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 || [dict exists $tree [get_full_name $driver]] } { continue }
    dict set tree [get_full_name $driver] $driver
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    set clock_inputs [lsearch -all -inline -glob [lmap input $inputs { get_full_name $input }] */CLK]
    if { [llength $clock_inputs] == 1 } {
      lappend next [get_pins [lindex $clock_inputs 0]]
    } elseif { [llength $inputs] == 1 } {
      lappend next $inputs
    }
  }
  set frontier $next
}

set worst 0.0
set worst_pin ""
set clock_pins [dict size $tree]
set over 0
dict for { pin_name pin } $tree {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $limit } {
    incr over
    puts [format "%s: over the limit: %s %.1f ps" $check_name $pin_name $slew]
  }
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $pin_name
  }
}
if { $clock_pins == 0 } {
  give_up "no pin of $level is on a clock network"
}
puts [format "%s: %s in %s mode at %s, %s extraction, %d clock pins, %d over %s ps, worst %.1f ps at %s" \
  $check_name $level $mode $corner $extraction $clock_pins $over $limit $worst $worst_pin]
puts [format "CHECK %s %s %.1fps %sps" $item [expr { $over ? "FAIL" : "PASS" }] $worst $limit]
exit [expr { $over > 0 }]

set check_name port_budgets
source [file join [file dirname [info script]] flat_load.tcl]

set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}
set fetch u_tile_fetch
set instances [concat $lanes $fetch]

# Budgets of each partition, in ps: the entry named "*" of the sign-off
# configuration, and any later entry that names a port, which tightens it.
proc port_entries { level } {
  set text [read [set file [open signoff/$level.toml]]][close $file]
  set entries {}
  foreach block [lrange [split [string map {"\[\[timing.port\]\]" \x01} $text] \x01] 1 end] {
    # an entry ends at the next table
    set block [lindex [split [regsub {\n\[} $block "\x02\["] \x02] 0]
    if { ![regexp {\nname = \[([^\]]*)\]} $block -> names] } {
      give_up "an entry of signoff/$level.toml has no name"
    }
    set entry [dict create names [lmap name [split $names ,] { string trim [string trim $name] \" }]]
    foreach key {input_ns output_ns} {
      if { [regexp "\n$key = \\\[(\[-0-9.\]+), (\[-0-9.\]+)\\\]" $block -> low high] } {
        dict set entry $key [list [expr { $low * 1000 }] [expr { $high * 1000 }]]
      }
    }
    lappend entries $entry
  }
  return $entries
}

proc budget { level port key } {
  set found {}
  foreach entry $::entries($level) {
    if { ![dict exists $entry $key] } { continue }
    foreach pattern [dict get $entry names] {
      if { [string match $pattern $port] } {
        set found [dict get $entry $key]
        break
      }
    }
  }
  if { ![llength $found] } {
    give_up "no $key for $port in signoff/$level.toml"
  }
  return $found
}

proc uncertainty { level side } {
  global mode
  set text [read [set file [open constraints/$level.$mode.sdc]]][close $file]
  if { ![regexp "set_clock_uncertainty -$side (\[0-9.\]+)" $text -> value] } {
    give_up "no $side uncertainty in constraints/$level.$mode.sdc"
  }
  return $value
}

set period [get_property [get_clocks clk] period]
foreach level {grs_lane grs_tile_fetch} {
  set entries($level) [port_entries $level]
  set setup_uncertainty($level) [uncertainty $level setup]
  set hold_uncertainty($level) [uncertainty $level hold]
}

proc owner { name } {
  foreach instance $::instances {
    if { [string match "$instance/*" $name] } { return $instance }
  }
  return top
}

proc level_of { instance } {
  expr { $instance eq $::fetch ? "grs_tile_fetch" : "grs_lane" }
}

# Mean clk arrival of every level instance, early and late. Each time at a
# pin is later taken from the mean of its own analysis, which leaves out the
# derate on the shared part of the tree as a partition's own timing does.
set sinks [lindex [dict values [::clock_arrival::sinks clk]] 0]
if { ![dict size $sinks] } {
  give_up "no clk arrivals at the registers"
}
set head "(clk ^) r "
foreach pin [dict keys $sinks] {
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    give_up "no clk arrival at $name"
  }
  dict lappend arrivals [owner $name] [list $early $late]
}
foreach name [concat top $instances] {
  set times [dict get $arrivals $name]
  set count [llength $times]
  set early_mean($name) [expr { [tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / $count }]
  set late_mean($name) [expr { [tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / $count }]
  set mean($name) [expr { ($early_mean($name) + $late_mean($name)) / 2 }]
  puts [format "%s: clk arrival %-13s early %6.1f late %6.1f mean %6.1f ps over %d registers" \
    $check_name $name $early_mean($name) $late_mean($name) $mean($name) $count]
}

# port groups
set lane_groups {
  link {link_data* link_valid link_kind*}
  credit {link_credit}
  err_in {err_in_data* err_in_valid}
  err_out {err_out_data* err_out_valid}
  flow_advance {flow_advance}
  flow_start {flow_start}
  flow_ready {flow_ready}
  pix_data {pix_data*}
  rst_n {rst_n}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
set fetch_groups {
  src {src_data* src_valid src_last src_first}
  src_ready {src_ready}
  cfg {cfg_*}
  sts {sts_*}
  rst_n {rst_n}
  scan_in {scan_in*}
  scan_out {scan_out*}
}
for { set k 0 } { $k < 4 } { incr k } {
  lappend fetch_groups link$k [list link${k}_data* link${k}_valid link${k}_kind*] link${k}_credit [list link${k}_credit]
}
# the far partition's port on each group that joins two partitions
set far_ports {link link0_data[0] credit link0_credit err_in err_out_data[0] err_out err_in_data[0]}
for { set k 0 } { $k < 4 } { incr k } {
  lappend far_ports link$k {link_data[0]} link${k}_credit link_credit
}

# Paths from the timer's JSON report, as lists of {points slack}, with the
# data path's points as pin and arrival pairs. Times are in ps.
proc timed_paths { pins delay } {
  with_output_to_variable text {
    report_checks -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format json
  }
  set paths {}
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^\s*"type": "check"} $line] } {
      set points {}
    } elseif { [regexp {^\s*"(\w+)": \[} $line -> section] } {
    } elseif { [regexp {^\s*"pin": "(.*)",?$} $line -> pin] } {
    } elseif { $section eq "source_path" && [regexp {^\s*"arrival": ([-0-9.e+]+)} $line -> time] } {
      lappend points $pin [expr { $time * 1e12 }]
    } elseif { [regexp {^\s*"slack": ([-0-9.e+]+)} $line -> slack] } {
      lappend paths [list $points [expr { $slack * 1e12 }]]
    }
  }
  return $paths
}

# The partition's pin is not a timing node, so each side ends at the leaf pin
# next to it: the output port buffer's output, and the input port buffer's
# input. The few microns of wire between these and the pin count to the top.
proc crossing { points instance direction } {
  set names [dict keys $points]
  set times [dict values $points]
  set owners [lmap name $names { owner $name }]
  set count [llength $names]
  if { $direction eq "output" } {
    set sender $instance
    set out [lsearch -exact $owners $instance]
    while { $out + 1 < $count && [lindex $owners [expr { $out + 1 }]] eq $instance } { incr out }
    set in [expr { $out + 1 }]
    while { $in < $count && [lindex $owners $in] eq "top" } { incr in }
    set receiver [expr { $in < $count ? [lindex $owners $in] : "top" }]
  } else {
    set receiver $instance
    set in [lsearch -exact $owners $instance]
    set sender [lindex $owners 0]
    set out [expr { $in - 1 }]
    while { $out > 0 && [lindex $owners $out] ne $sender } { incr out -1 }
  }
  set out_time [expr { $sender eq "top" ? "" : [lindex $times $out] }]
  set in_time [expr { $receiver eq "top" ? "" : [lindex $times $in] }]
  return [list $sender $receiver $out_time $in_time]
}

proc worse { name value compare } {
  upvar row row
  if { ![dict exists $row $name] || ($compare eq "max" && $value > [dict get $row $name]) ||
       ($compare eq "min" && $value < [dict get $row $name]) } {
    dict set row $name $value
  }
}

# Figures at the pin in ps: a the latest arrival and r the latest that the far
# register allows, from the late and early mean, and e the earliest arrival
# and h the earliest allowed, from the early and late mean.
proc measure { instance pins direction } {
  set row {}
  set early $::early_mean($instance)
  set late $::late_mean($instance)
  foreach { delay side } {max setup min hold} {
    foreach path [timed_paths $pins $delay] {
      lassign $path points slack
      lassign [crossing $points $instance $direction] sender receiver out_time in_time
      set pin_time [expr { $direction eq "output" ? $out_time : $in_time }]
      dict set row far [expr { $direction eq "output" ? $receiver : $sender }]
      if { $side eq "setup" } {
        worse a [expr { $pin_time - $late }] max
        worse r [expr { $pin_time + $slack - $early }] min
        worse slack $slack min
      } else {
        worse e [expr { $pin_time - $early }] min
        worse h [expr { $pin_time - $slack - $late }] max
        worse hold $slack min
      }
      if { $sender ne "top" && $receiver ne "top" && $sender ne $receiver } {
        worse wire_$side [expr { $in_time - $out_time }] [expr { $side eq "setup" ? "max" : "min" }]
        dict set row offset [expr { $::mean($sender) - $::mean($receiver) }]
      }
    }
  }
  return $row
}

# Slack of each side against the partition's own budget: an output leaves by
# T - u - Y and holds until -Ymin + u_hold, and an input allows X and -Xmin.
# The far side is held to the same figures from the other direction. Scan
# ports meet the block's own pins, whose delays the top's I/O constraints set.
puts [format "%-13s %-13s %-4s %-13s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" \
  instance group dir far a r e h setup hold "side s" "side h" "far s" "far h" wire allowed]
set worst_side 1e9
set worst_far 1e9
set missing {}
set untimed {}
foreach instance $instances {
  set level [level_of $instance]
  set groups [expr { $level eq "grs_lane" ? $lane_groups : $fetch_groups }]
  set u $setup_uncertainty($level)
  set uh $hold_uncertainty($level)
  foreach { group patterns } $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if { ![llength $pins] } {
      lappend missing $instance/$group
      continue
    }
    set direction [get_property [lindex $pins 0] direction]
    set row [measure $instance $pins $direction]
    if { ![dict exists $row slack] || ![dict exists $row hold] } {
      puts [format "%-13s %-13s %-4s no timed path in this mode" $instance $group [string range $direction 0 2]]
      if { $mode ne "func" || ![string match scan_* $group] } {
        lappend untimed $instance/$group
      }
      continue
    }
    set port [lindex [split [get_full_name [lindex $pins 0]] /] end]
    lassign [budget $level $port input_ns] input_min input_max
    lassign [budget $level $port output_ns] output_min output_max
    dict with row {
      if { $direction eq "output" } {
        set side_setup [expr { $period - $u - $output_max - $a }]
        set side_hold [expr { $e + $output_min - $uh }]
        set far_setup [expr { $r - ($period - $u - $output_max) }]
        set far_hold [expr { $uh - $output_min - $h }]
      } else {
        set side_setup [expr { $r - $input_max }]
        set side_hold [expr { $input_min - $h }]
        set far_setup [expr { $input_max - $a }]
        set far_hold [expr { $e - $input_min }]
      }
    }
    set wire [expr { [dict exists $row wire_setup] ? [format %.1f [dict get $row wire_setup]] : "-" }]
    set allowed -
    if { [dict exists $row offset] } {
      set far [dict get $row far]
      set far_port [dict get $far_ports $group]
      if { $direction eq "output" } {
        set sum [expr { $output_max + [lindex [budget [level_of $far] $far_port input_ns] 1] }]
      } else {
        set sum [expr { $input_max + [lindex [budget [level_of $far] $far_port output_ns] 1] }]
      }
      set allowed [format %.1f [expr { $sum - ($period - $u) - [dict get $row offset] }]]
    }
    if { [string match scan_* $group] } {
      set far_setup -
      set far_hold -
    } else {
      set worst_far [expr { min($worst_far, $far_setup, $far_hold) }]
      set far_setup [format %.1f $far_setup]
      set far_hold [format %.1f $far_hold]
    }
    puts [format "%-13s %-13s %-4s %-13s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7s %7s %7s %7s" \
      $instance $group [string range $direction 0 2] [dict get $row far] \
      [dict get $row a] [dict get $row r] [dict get $row e] [dict get $row h] \
      [dict get $row slack] [dict get $row hold] $side_setup $side_hold $far_setup $far_hold $wire $allowed]
    set worst_side [expr { min($worst_side, $side_setup, $side_hold) }]
  }
}

if { [llength $missing] } {
  give_up "no pins for [join $missing {, }]"
}
foreach name $untimed {
  puts "$check_name: $name has no timed path"
}
set timed [expr { [llength $untimed] == 0 }]
puts [format "CHECK port_budgets.%s.%s.timed %s %d 0" $mode [string tolower $corner] [expr { $timed ? "PASS" : "FAIL" }] \
  [llength $untimed]]
foreach { item worst } [list sides $worst_side far $worst_far] {
  set verdict [expr { $worst >= 0 ? "PASS" : "FAIL" }]
  puts [format "CHECK port_budgets.%s.%s.%s %s %.1fps 0ps" $mode [string tolower $corner] $item $verdict $worst]
}
exit [expr { !($worst_side >= 0 && $worst_far >= 0 && $timed && $annotated) }]

# Unannotated drivers that have a load, from report_parasitic_annotation.
# Unused outputs (carry outputs, spare SRAM bits) drive no net and have no
# wire, so they are counted apart. Returns {loaded unused}, loaded as names.
proc unannotated_loads {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> listed] } {
    give_up "no count of unannotated drivers in: $annotation"
  }
  set loaded {}
  set unused 0
  set section none
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { [regexp {^Found \d+ (\w+) } $name -> section] || $name eq "" } {
      continue
    }
    if { $section ne "unannotated" } {
      give_up "unexpected line in the annotation report: $name"
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      give_up "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
         [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0 } {
      incr unused
    } else {
      lappend loaded $name
    }
  }
  if { [llength $loaded] + $unused != $listed } {
    give_up "read [llength $loaded] + $unused of $listed unannotated drivers"
  }
  return [list $loaded $unused]
}

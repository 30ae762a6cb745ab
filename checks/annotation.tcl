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

# Nets of the top's SPEF, by name without escapes
proc spef_nets { path } {
  set names {}
  set map {}
  set file [open $path]
  set section ""
  while { [gets $file line] >= 0 } {
    if { [string match "\\*NAME_MAP*" $line] } {
      set section map
    } elseif { [string match "\\*D_NET *" $line] } {
      set section nets
      set name [lindex [split $line] 1]
      if { [dict exists $map $name] } {
        set name [dict get $map $name]
      }
      dict set names [string map {\\ ""} $name] 1
    } elseif { $section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name] } {
      dict set map $index $name
    } elseif { $section eq "map" && [string match "\\**" $line] } {
      set section ""
    }
  }
  close $file
  return $names
}

# A top net that meets a partition pin is driven inside the partition when
# the driver is there, and the driver's annotation then comes from the
# partition's SPEF alone. Every such net with a load must also be in the top's
# SPEF. Returns the count of such nets and the names of those that are not.
proc unannotated_crossings { spef instances } {
  set names [spef_nets $spef]
  if { ![dict size $names] } {
    give_up "no nets in $spef"
  }
  set missing {}
  set checked 0
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set crossing 0
    foreach pin $pins {
      if { [get_property $pin is_hierarchical] && \
           [lsearch -exact $instances [get_full_name [get_cells -of_objects $pin]]] >= 0 } {
        set crossing 1
        break
      }
    }
    if { !$crossing || [llength $pins] + [llength [get_ports -quiet -of_objects $net]] < 2 } {
      continue
    }
    incr checked
    set name [string map {\\ ""} [get_full_name $net]]
    if { ![dict exists $names $name] } {
      lappend missing $name
    }
  }
  if { !$checked } {
    give_up "no top net with a load meets a partition"
  }
  return [list $checked $missing]
}

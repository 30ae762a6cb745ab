# Parasitics of a level's final layout from the open extractor (OpenROAD's),
# for the own clock slew check. The router's own extraction reads a wire under
# the H-tree's non-default rule at the rule's width, and the open extractor at
# the layer's least width, with about four times the resistance, as the
# sign-off's parasitics do. The clock slew check therefore reads each.
set check_name extract_wires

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
set level [setting LEVEL grs_top]
set lefs [setting CHECK_LEFS ""]
set out $build/checks/extraction/$level.$stage.spef

set missing {}
foreach name {TECH_LEF EXTRACTION_RULES SET_RC_TCL} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } { lappend missing $name }
}
if { [llength $lefs] == 0 } { lappend missing CHECK_LEFS }
foreach path [concat $lefs [list $build/$level/$stage.def]] {
  if { ![file readable $path] } { lappend missing $path }
}
if { [llength $missing] } {
  give_up "missing [join $missing {, }]"
}

# The kit's cut resistances, which its technology LEF does not give, from the
# -via lines of its RC settings (kilohm a cut).
set cuts {}
set handle [open $::env(SET_RC_TCL)]
foreach line [split [read $handle] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> cut value] } {
    if { ![string is double -strict $value] } {
      close $handle
      give_up "unread resistance in $::env(SET_RC_TCL): $line"
    }
    dict set cuts $cut [expr { $value * 1000.0 }]
  } elseif { [regexp {^\s*set_layer_rc\s+-via} $line] } {
    close $handle
    give_up "unread line in $::env(SET_RC_TCL): $line"
  }
}
close $handle
if { [dict size $cuts] == 0 } {
  give_up "no cut resistance in $::env(SET_RC_TCL)"
}

if { [catch {
  read_lef $::env(TECH_LEF)
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $build/$level/$stage.def
  set tech [ord::get_db_tech]
  dict for { cut ohms } $cuts {
    set layer [$tech findLayer $cut]
    if { $layer eq "NULL" } {
      error "no layer $cut in the technology"
    }
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  file mkdir [file dirname $out]
  write_spef $out.new
  file rename -force $out.new $out
} message] } {
  give_up "could not extract $level: $message"
}
if { ![file size $out] } {
  give_up "empty $out"
}
puts "$check_name: $level written to $out"
puts "CHECK $check_name.$level PASS - -"

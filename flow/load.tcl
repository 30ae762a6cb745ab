# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# Each corner reads its own partition views, because a view is written for one
# corner only. The memories have a typical view alone, which every corner reads.
proc corner_libraries { corner } {
  set libraries [concat $::env([string toupper $corner]_LIB_FILES) $::env(MEMORY_LIB_FILES)]
  foreach partition $::env(PARTITIONS) {
    lappend libraries [file dirname $::env(RESULTS_DIR)]/$partition/abstract/${partition}_$corner.lib
  }
  return $libraries
}

# one corner unless the script asks for several
if { [info exists ::env(CORNER)] } {
  set corners [list $::env(CORNER)]
} elseif { ![info exists corners] } {
  set corners ss
}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries [lindex $corners 0]] {
    read_liberty $lib
  }
}

# design
if { [info exists design_database] } {
  read_db $design_database
} else {
  read_verilog $::env(RESULTS_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
}

if { ![info exists sdc_file] } {
  set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file
source $::env(SET_RC_TCL)
if { [info exists ::env(SIGNAL_WIRE_LAYERS)] } {
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the router's own settings, where it has any
set hold_repair_options {}
if { [info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne "" } {
  source $::env(PNR_HOOKS)
}

# Slew and load repair with the test inputs free. Under the modes' case
# analysis scan_en and test_mode are constants, whose nets the repair and its
# checks leave alone, while sign-off judges their slew too: ten scan enable
# pins of the tile fetch stood at 336 ps against 320 ps in run r19's first
# build. The constraints are read again afterwards.
proc free_test_inputs {} {
  unset_case_analysis [get_ports -quiet {scan_en test_mode}]
}

proc hold_test_inputs {} {
  read_sdc $::sdc_file
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}

proc repair_electrical { args } {
  free_test_inputs
  repair_design {*}$args
  hold_test_inputs
}

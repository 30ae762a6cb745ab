# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

if { [info exists ::env(CORNER)] } {
  set lib_corner [string toupper $::env(CORNER)]
} else {
  set lib_corner SS
}
foreach lib [concat $::env(${lib_corner}_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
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
set_dont_use $::env(DONT_USE_CELLS)

# The flow's own script is run unchanged, with synthesize wrapped so that it
# also writes the inner stages. Only the stages are used.
set stages_dir [lindex $argv 0]
rename synthesize flow_synthesize
proc synthesize { args } {
  flow_synthesize {*}$args -stages $::stages_dir
}

source tools/synth.tcl

# The flow's own script is run unchanged, with the memory limit raised so
# that the memory models are built from registers and the proof sees their
# contents behind the clock gates.
rename read_rtl flow_read_rtl
proc read_rtl { args } {
  set_memory_limit 32768
  flow_read_rtl {*}$args
}

source tools/synth.tcl

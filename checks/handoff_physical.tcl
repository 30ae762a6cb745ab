set level $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)

# the kit's cells, the memories and the partitions' own LEF
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach macro $::env(MACROS) {
  read_lef [file dirname $::env(TECH_LEF)]/$macro.lef
}
foreach partition $::env(PARTITIONS) {
  read_lef [file dirname $views]/$partition/$partition.lef
}

read_verilog $views/$level.pg.v
link_design $level

# every instance of the file, fill and taps included, must be linked
set file [open $views/$level.pg.v]
set written [regexp -all -line {^ \S+ \S+ +\(} [read $file]]
close $file
set linked [llength [[ord::get_db_block] getInsts]]
puts "handoff check: $level.pg.v, $written instances written, $linked linked"
exit [expr { $written != $linked }]

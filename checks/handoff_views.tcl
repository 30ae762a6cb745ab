set level $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)

# the block's LEF over the technology alone
read_lef $::env(TECH_LEF)
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  puts "handoff check: $views/$level.lef has no macro $level"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "handoff check: LEF macro %s, class %s, %.3f x %.3f um, %d pins" $level [$master getType] \
  [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }] \
  [llength [$master getMTerms]]]

# each corner's Liberty
foreach corner {ss tt ff} {
  read_liberty $views/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if { $cell eq "" } {
    puts "handoff check: $views/${level}_$corner.lib has no cell $level"
    exit 1
  }
  puts "handoff check: Liberty ${level}_$corner, cell $level, [llength [get_lib_pins ${level}_$corner/$level/*]] pins"
}

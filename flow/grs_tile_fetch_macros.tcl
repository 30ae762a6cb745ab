set core [$block getCoreArea]

# the copy table is written from the configuration ports
proc fed_from_port { inst pattern depth } {
  set frontier {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for { set level 0 } { $level < $depth && [llength $frontier] } { incr level } {
    set next {}
    foreach net $frontier {
      if { [dict exists $seen [$net getName]] } { continue }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if { [string match $pattern [$bterm getName]] } { return 1 }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isOutputSignal] } { continue }
        foreach input [[$iterm getInst] getITerms] {
          if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set tables {}
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } { continue }
  if { [fed_from_port $inst cfg_table_* 4] } {
    lappend tables $inst
  } else {
    lappend banks [list [$inst getName] $inst]
  }
}
if { [llength $tables] != 1 || [llength $banks] != 8 } {
  error "expected one copy table and eight staging banks, found [llength $tables] and [llength $banks]"
}

# SRAMs hang from the north edge, three channels share the rest
set master [[lindex $tables 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr { ([$core dx] - 5 * $width) / 3 }]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr { $channel / $site * $site }]
set top [expr { [$core yMax] - $height }]

# copy table against the west edge, pins east
set table [lindex $tables 0]
$table setOrient MY
$table setLocation [$core xMin] $top
$table setPlacementStatus FIRM

# staging banks in columns of two, pairs back to back between the channels
set x [expr { [$core xMin] + $width + $channel }]
set index 0
foreach entry [lsort -dictionary -index 0 $banks] {
  set inst [lindex $entry 1]
  set column [expr { $index / 2 }]
  set column_x [expr { $x + $column * $width + ($column / 2) * $channel }]
  $inst setOrient [expr { $column % 2 ? "MY" : "R0" }]
  $inst setLocation $column_x [expr { $top - ($index % 2) * $height }]
  $inst setPlacementStatus FIRM
  incr index
}

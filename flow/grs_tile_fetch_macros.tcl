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

# The macros stand in two rows, one hanging from the north core edge and one
# on the south core edge, so that a channel runs across the whole partition
# between them. Columns of macros from edge to edge left only the strips
# above and below them for wires that cross, and the global route overflowed.
# M5 is free over the macros, so the pins on both edges reach the channel.
set master [[lindex $tables 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
# Each channel's share of the spare width follows the macros whose pins face
# it: the copy table and two banks, four banks, two banks.
set spare [expr { [$core dx] - 5 * $width }]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set first_channel [expr { $spare * 3 / 9 / $site * $site }]
set middle_channel [expr { $spare * 4 / 9 / $site * $site }]
set north [expr { [$core yMax] - $height }]
set south [$core yMin]

proc place_at { name x y orient } {
  global dbu
  place_macro -macro_name $name -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orient
}

# copy table in the north row against the west edge, pins east
set table [lindex $tables 0]
place_at [$table getName] [$core xMin] $north MY

# Staging banks b and b + 4 share a column, north and south, because they
# take the same quarter of the written beat. Pairs of columns stand back to
# back between the channels.
set x [expr { [$core xMin] + $width + $first_channel }]
set index 0
foreach entry [lsort -dictionary -index 0 $banks] {
  set column [expr { $index % 4 }]
  set column_x [expr { $x + $column * $width + ($column / 2) * $middle_channel }]
  place_at [lindex $entry 0] $column_x [expr { $index < 4 ? $north : $south }] [expr { $column % 2 ? "MY" : "R0" }]
  incr index
}

# Channel B's south pocket, between banks 5 and 6, gets a soft blockage, so
# that only repair and legalization put cells there. The placer filled it with
# logic of the row channel, and the nets between the two overflowed the
# pocket's mouth. In run r49 the first global route after placement overflowed
# by 274 tracks with no blockage, by 1,554 after the clock tree with the north
# pocket blocked instead, and by 2 with this one.
set pocket_west [expr { $x + 2 * $width }]
set pocket_east [expr { $x + 2 * $width + $middle_channel }]
[odb::dbBlockage_create $block $pocket_west $south $pocket_east [expr { $south + $height }]] setSoft

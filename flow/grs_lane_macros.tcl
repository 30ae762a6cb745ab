set core [$block getCoreArea]

set stores {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend stores [list [$inst getName] $inst]
  }
}
if { [llength $stores] != 2 } {
  error "expected two fakeregfile_128x64 in the lane, found [llength $stores]"
}

# row stores back to back at the middle of the north edge, pins outwards
set master [[lindex $stores 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 / $site * $site }]
set y [expr { [$core yMax] - $height }]

# place_macro puts the pins on their tracks, which setLocation does not
foreach entry [lsort -dictionary -index 0 $stores] x [list [expr { $middle - $width }] $middle] orient {R0 MY} {
  place_macro -macro_name [lindex $entry 0] -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orient
}

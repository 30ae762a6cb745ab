# Router faults and the cells and nets at them, for the route and ECO stages.

# router faults as a list of {nets box} pairs
proc check_faults { report } {
  detailed_route -check_only -output_drc $report
  set faults {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^violation type} $line] } {
      set nets {}
    } elseif { [regexp {srcs:(.*)} $line -> sources] } {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend nets [string range $source 4 end]
      }
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1] } {
      lappend faults [list $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  seek $file 0
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  if { $count != [llength $faults] } {
    error "$report holds $count faults, of which [llength $faults] were read"
  }
  return $faults
}

# cells within a margin of a box, both in microns
proc cells_near { box margin } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr { round($value * $units) } }] x0 y0 x1 y1
  set reach [expr { round($margin * $units) }]
  set cells {}
  foreach inst [$block getInsts] {
    set outline [$inst getBBox]
    if { [$outline xMax] >= $x0 - $reach && [$outline xMin] <= $x1 + $reach
         && [$outline yMax] >= $y0 - $reach && [$outline yMin] <= $y1 + $reach } {
      lappend cells $inst
    }
  }
  return $cells
}

# signal and clock nets of cells
proc cell_nets { cells } {
  set names {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        lappend names [$net getName]
      }
    }
  }
  return $names
}

# wires of named nets, inside an incremental global route
proc destroy_wires { names } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Every signal and clock wire drawn anew, then a first call of the detailed
# router, which ends by itself. A further call on wires that are left was seen
# to restart without end at one fault (lane, 106 new starts in four minutes).
# With guides "new", a new global route comes first: from new global routes a
# first call opened knots that the call before had left. With "kept", the
# guides of the last global route stay. Returns the faults left.
proc route_afresh { reports tag guides } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if { $guides eq "new" } {
    global_route -congestion_report_file $reports/congestion_$tag.rpt
  }
  detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
  return [finish_route]
}

# The faults that a first call leaves are knots at pin-dense cells, mostly in
# columns of them stacked row on row. The cells within 0.6 um of each fault,
# in the rows above and below too, get two free sites on each side and are
# legalized again, and every wire is drawn anew, at most ROUTE_SPREAD_ROUNDS
# times while faults are left. Returns the faults left.
proc spread_rounds { reports tag faults } {
  for { set round 1 } { $faults > 0 && $round <= $::env(ROUTE_SPREAD_ROUNDS) } { incr round } {
    set cells {}
    foreach fault [check_faults $reports/${tag}_check.rpt] {
      foreach inst [cells_near [lindex $fault 1] 0.6] {
        if { [[$inst getMaster] isCore] && ![$inst isFixed] } {
          lappend cells [$inst getName]
        }
      }
    }
    set cells [lsort -unique $cells]
    if { [llength $cells] } {
      set_placement_padding -instances $cells -left 2 -right 2
      detailed_placement
      clear_straps
    }
    set faults [route_afresh $reports ${tag}_round$round new]
    puts "$tag: round $round, [llength $cells] cells spread, $faults routing faults"
  }
  return $faults
}

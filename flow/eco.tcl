set corners $::env(CORNERS)
# The first round starts from the timing step's layout, a second one from
# the best layout of the first.
set source timed
if { [info exists ::env(ECO_SOURCE)] } {
  set source $::env(ECO_SOURCE)
}
set design_database $::env(RESULTS_DIR)/$source.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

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
    error "eco: $report holds $count faults, of which [llength $faults] were read"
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

# faults left by the route stage
set faults [check_faults $reports/eco_check.rpt]
set faults_before [llength $faults]
set faults_kept $faults_before
puts "eco: $faults_before routing faults before"

# The output is the best layout seen, the routed one until a step does
# better, because a reroute can leave more faults than it found. It is kept
# under another name until the end, so that a session that stops halfway
# leaves no eco.odb behind for make to take as done.
set kept $results/$source
file copy -force $reports/eco_check.rpt $reports/eco_drc.rpt

# Steps, each only while faults are left. The router's last faults are
# mostly knots at a cell's pins, with more nets than tracks, which no reroute
# opens: the cells under each fault first get two free sites on each side and
# are legalized again, and every net of a cell that moved is rerouted. Then
# the faults' own nets go. A knot can also sit in a column of pin-dense cells
# stacked row on row that share their nets, where the cell alone moved and
# met the same knot again, so the cells within 0.6 um of each fault, in the
# rows above and below too, are then spread the same way. The shorts left
# after that were between two pins of one OA332x1 or AO332x1, so the cells
# under each fault next take the next drive strength, whose pins lie
# elsewhere, or are mirrored, and their nets are rerouted. Last, all nets
# within 2.5 um of a fault go.
set flips {R0 MY MY R0 MX R180 R180 MX}
foreach step {cells nets spread resize mirror area} {
  if { [llength $faults] == 0 } {
    break
  }

  global_route -start_incremental
  set names {}
  switch $step {
    nets {
      foreach fault $faults {
        lappend names {*}[lindex $fault 0]
      }
    }
    cells - spread {
      set reach [expr { $step eq "cells" ? 0 : 0.6 }]
      set cells {}
      foreach fault $faults {
        lappend cells {*}[cells_near [lindex $fault 1] $reach]
      }
      set cells [lsort -unique $cells]
      set moved {}
      if { [llength $cells] > 0 } {
        set places {}
        foreach inst [$block getInsts] {
          dict set places [$inst getName] [$inst getLocation]
        }
        set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 2 -right 2
        detailed_placement
        foreach inst [$block getInsts] {
          if { [$inst getLocation] ne [dict get $places [$inst getName]] } {
            lappend moved $inst
          }
        }
      }
      puts "eco: [llength $cells] cells padded, [llength $moved] moved"
      set names [cell_nets $moved]
    }
    resize {
      set resized {}
      foreach fault $faults {
        foreach inst [cells_near [lindex $fault 1] 0] {
          set name [[$inst getMaster] getName]
          if { [regexp {^(.*)x1(_ASAP7_.*)$} $name -> function library] } {
            set stronger [[ord::get_db] findMaster ${function}x2$library]
            if { $stronger ne "NULL" && [$inst swapMaster $stronger] } {
              lappend resized $inst
            }
          }
        }
      }
      set moved {}
      if { [llength $resized] > 0 } {
        set places {}
        foreach inst [$block getInsts] {
          dict set places [$inst getName] [$inst getLocation]
        }
        detailed_placement
        foreach inst [$block getInsts] {
          if { [$inst getLocation] ne [dict get $places [$inst getName]] } {
            lappend moved $inst
          }
        }
      }
      puts "eco: [llength $resized] cells resized, [llength $moved] moved"
      set names [cell_nets [concat $resized $moved]]
    }
    mirror {
      set mirrored {}
      foreach fault $faults {
        foreach inst [cells_near [lindex $fault 1] 0] {
          set orient [$inst getOrient]
          if { [[$inst getMaster] getType] eq "CORE" && [dict exists $flips $orient] } {
            $inst setOrient [dict get $flips $orient]
            lappend mirrored $inst
          }
        }
      }
      puts "eco: [llength $mirrored] cells mirrored"
      set names [cell_nets $mirrored]
    }
    area {
      foreach fault $faults {
        lappend names {*}[cell_nets [cells_near [lindex $fault 1] 2.5]]
      }
    }
  }
  set destroyed [destroy_wires $names]
  global_route -end_incremental
  puts "eco: $step, $destroyed nets rerouted"

  # A step that leaves a pin without an access point stops the router with
  # an error, as the area step did in the tile fetch of run r28. The kept
  # layout is then the result.
  if { [catch { detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 \
                  -droute_time_limit $::env(REROUTE_TIME_LIMIT) } message] } {
    puts "eco: $step stopped the router: [lindex [split $message \n] 0]"
    break
  }
  set faults [check_faults $reports/eco_check.rpt]
  puts "eco: $step, [llength $faults] routing faults"
  if { [llength $faults] < $faults_kept } {
    set faults_kept [llength $faults]
    set kept $results/eco_kept
    write_def $kept.def
    write_db $kept.odb
    file copy -force $reports/eco_check.rpt $reports/eco_drc.rpt
  }

  # a later step can still open the knots that this one tightened, as the
  # resize step did after the spread step in run r14's first build
  if { [llength $faults] > $faults_kept } {
    puts "eco: $step left more faults than the kept layout"
  }
}

# a copy keeps its source's date, which make would take as out of date
if { $kept ne "$results/eco" } {
  foreach suffix {def odb} {
    file copy -force $kept.$suffix $results/eco.$suffix
  }
}
foreach suffix {def odb} {
  file mtime $results/eco.$suffix [clock seconds]
}

puts "eco: $faults_before routing faults before, $faults_kept after"

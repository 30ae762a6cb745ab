set corners $::env(CORNERS)
# One fault step a session, each from the kept layout, the best one so far,
# so that a step that tangles the wires does not pass its faults on to the
# next. The step "count" only counts the kept layout's faults.
set step $::env(ECO_STEP)
set source eco_kept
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

source flow/route_tools.tcl

# faults of the kept layout
set faults [check_faults $reports/eco_check.rpt]
set faults_kept [llength $faults]
if { $step eq "count" } {
  puts "eco: $faults_kept routing faults on the routed layout"
  file copy -force $reports/eco_check.rpt $reports/eco_drc.rpt
  set out [open $results/eco_faults.txt w]
  puts $out $faults_kept
  close $out
  exit
}

# Steps, each tried only while faults are left. The router's last faults are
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
  default {
    error "eco: no step $step"
  }
}
set destroyed [destroy_wires $names]
global_route -end_incremental
puts "eco: $step, $destroyed nets rerouted"

# A step that leaves a pin without an access point stops the router with an
# error, as the area step did in the tile fetch of run r28. The kept layout
# then stays.
if { [catch { detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 } message] } {
  puts "eco: $step stopped the router: [lindex [split $message \n] 0]"
  exit
}
set faults [check_faults $reports/eco_check.rpt]
puts "eco: $step, [llength $faults] routing faults, $faults_kept on the kept layout"
if { [llength $faults] < $faults_kept } {
  write_def $results/eco_kept.def
  write_db $results/eco_kept.odb
  file copy -force $reports/eco_check.rpt $reports/eco_drc.rpt
  set out [open $results/eco_faults.txt w]
  puts $out [llength $faults]
  close $out
}

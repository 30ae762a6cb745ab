# libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}

# Each corner reads its own partition views, because a view is written for one
# corner only. The memories have a typical view alone, which every corner reads.
proc corner_libraries { corner } {
  set libraries [concat $::env([string toupper $corner]_LIB_FILES) $::env(MEMORY_LIB_FILES)]
  foreach partition $::env(PARTITIONS) {
    lappend libraries [file dirname $::env(RESULTS_DIR)]/$partition/abstract/${partition}_$corner.lib
  }
  return $libraries
}

# one corner unless the script asks for several
if { [info exists ::env(CORNER)] } {
  set corners [list $::env(CORNER)]
} elseif { ![info exists corners] } {
  set corners ss
}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries [lindex $corners 0]] {
    read_liberty $lib
  }
}

# design
if { [info exists design_database] } {
  read_db $design_database
} else {
  read_verilog $::env(RESULTS_DIR)/synth.v
  link_design $::env(DESIGN_NAME)
}

if { ![info exists sdc_file] } {
  set sdc_file $::env(SDC_FILE)
}
read_sdc $sdc_file
source $::env(SET_RC_TCL)
if { [info exists ::env(SIGNAL_WIRE_LAYERS)] } {
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# the router's own settings, where it has any
set hold_repair_options {}
if { [info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne "" } {
  source $::env(PNR_HOOKS)
}

# Slew and load repair with the test inputs free. Under the modes' case
# analysis scan_en and test_mode are constants, whose nets the repair and its
# checks leave alone, while sign-off judges their slew too: ten scan enable
# pins of the tile fetch stood at 336 ps against 320 ps in run r19's first
# build. The constraints are read again afterwards.
proc free_test_inputs {} {
  unset_case_analysis [get_ports -quiet {scan_en test_mode}]
}

proc hold_test_inputs {} {
  read_sdc $::sdc_file
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    set_propagated_clock [all_clocks]
  }
}

proc repair_electrical { args } {
  free_test_inputs
  repair_design {*}$args
  hold_test_inputs
}

# Pin-dense cells keep free sites beside them in placement: one site on each
# side for PADDED_CELLS and two for PADDED_CELLS_WIDE.
proc pad_cells { } {
  foreach { cells sites } [list $::env(PADDED_CELLS) 1 $::env(PADDED_CELLS_WIDE) 2] {
    if { $cells ne "" } {
      set_placement_padding -masters [get_lib_cells $cells] -left $sites -right $sites
    }
  }
}

# Pin-dense cells stand clear of the M3 strap pairs. Under a pair the rails'
# vias to M3 and the straps themselves take the M2 and M3 room that the
# cells' pins reach out through: every router fault left in the partitions
# of runs r29 and r31 lay under a pair, in clusters of such cells. A cell of
# PADDED_CELLS or PADDED_CELLS_WIDE that overlaps a pair, or stands within a
# site of it, is moved to the nearer side, and the placement is legalized.
proc strap_columns { layer } {
  set columns {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getDY] > 10 * [$box getDX] } {
          lappend columns [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  # a pair, VDD beside VSS, is one column
  set merged {}
  foreach column [lsort -integer -index 0 [lsort -unique $columns]] {
    lassign $column x0 x1
    if { [llength $merged] && $x0 <= [lindex $merged end 1] + 100 } {
      lset merged end 1 [expr { max([lindex $merged end 1], $x1) }]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc clear_straps { } {
  set patterns [concat $::env(PADDED_CELLS) $::env(PADDED_CELLS_WIDE)]
  if { ![llength $patterns] } {
    return
  }
  set block [ord::get_db_block]
  set dense {}
  foreach cell [get_lib_cells $patterns] {
    dict set dense [get_name $cell] 1
  }
  set columns [strap_columns M3]
  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set moved 0
    foreach inst [$block getInsts] {
      if { ![dict exists $dense [[$inst getMaster] getName]] || [$inst isFixed] } { continue }
      set box [$inst getBBox]
      set x0 [$box xMin]
      set x1 [$box xMax]
      foreach column $columns {
        lassign $column c0 c1
        if { $x1 > $c0 - $site && $x0 < $c1 + $site } {
          set left [expr { $c0 - $site - ($x1 - $x0) }]
          set right [expr { $c1 + $site }]
          set x [expr { $x0 - $left <= $right - $x0 ? $left : $right }]
          set x [expr { $origin + (($x - $origin + ($x > $x0 ? $site - 1 : 0)) / $site) * $site }]
          $inst setLocation $x [$box yMin]
          incr moved
          break
        }
      }
    }
    puts "clear_straps: pass $pass, $moved pin-dense cells moved off [llength $columns] M3 strap columns"
    if { $moved == 0 } {
      break
    }
    detailed_placement
  }
}

# Clock pins of the memories, which join the register tree after it is
# built. A memory behind a clock gate keeps its gate: the gate moves next to
# the memory's clock pin, and the gate's clock pin is detached instead.
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $::env(MACROS) } { continue }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk" } { continue }
      set pin $iterm
      set gate [clock_gate_driver [$iterm getNet]]
      if { $gate ne "" } {
        lassign [$iterm getAvgXY] found x y
        $gate setLocation [expr { round($x) }] [expr { round($y) }]
        set pin [$gate findITerm CLK]
      }
      lappend detached [list $pin [$pin getNet] $iterm]
      $pin disconnect
    }
  }
  return $detached
}

# the clock gate cell that drives a net, if any
proc clock_gate_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK" } {
      return [$iterm getInst]
    }
  }
  return ""
}

# A memory clock pin loads like fifty register pins, which would slow the
# leaf that it joins. Each memory gets a buffer of its own instead, next to
# its clock pin, fed from the net above the leaf of its nearest ungated
# register; a gated memory's gate stands between that net and the buffer.
# The tree's strongest buffer is given, because a register file's two clock
# pins held the next size at 89 ps of slew, over the clock-path limit.
proc attach_memory_clocks { detached cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set groups {}
  foreach entry $detached {
    lassign $entry pin source memory_pin
    dict lappend groups [[$pin getInst] getName] $entry
  }
  dict for { name entries } $groups {
    lassign [lindex $entries 0] pin source memory_pin
    lassign [$memory_pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isSequential] || [$inst findITerm GCLK] ne "NULL" } { continue }
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } { continue }
      if { ![clock_root_is [$clock_pin getNet] $source] } { continue }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [$clock_pin getNet]
      }
    }
    if { $best eq "" } {
      error "no register tree found for $name"
    }
    set parent [driver_input_net $best]
    if { $parent eq "" } {
      set parent $best
    }

    # the buffer's input: the tree, or the gate hung on the tree
    set input $parent
    if { $pin ne $memory_pin } {
      $pin connect $parent
      set input [[[$pin getInst] findITerm GCLK] getNet]
    }
    set buffer [odb::dbInst_create $block $master "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      set memory_pin [lindex $entry 2]
      $memory_pin disconnect
      $memory_pin connect $net
    }
    $buffer setLocation [expr { round($x) }] [expr { round($y) }]
    $buffer setPlacementStatus PLACED
    puts "clock: $name on its own buffer from [$parent getName]"
  }
  global_connect
  detailed_placement
}

# the input net of a net's driver, where that driver is a buffer or inverter
proc driver_input_net { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inputs [lmap input [[$iterm getInst] getITerms] {
      if { [$input isInputSignal] } { set input } else { continue }
    }]
    if { [llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL" } {
      return [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

# Whether a clock net lies below root through buffers and inverters alone.
# A clock gate ends the search, so that nothing is hung on a gated branch.
proc clock_root_is { net root } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { $net eq $root } { return 1 }
    set net [driver_input_net $net]
    if { $net eq "" } { return 0 }
  }
  return 0
}

# the net that carries a port's clock to its loads, past a port buffer
proc clock_load_net { port } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# mean register arrival at the slow corner
proc mean_register_arrival { clock } {
  return [mean_clock_arrival $clock ss]
}

# Buffers in series ahead of a clock net's loads, until its registers' mean
# arrival is within half a buffer of the target. The net's driver may be
# under dont_touch, so the loads move to the new net rather than the driver.
proc pad_clock_net { net target cell } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set added 0
  set step 20.0
  set mean [mean_register_arrival clk]
  while { $target - $mean > $step / 2 && $added < 20 } {
    set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    set name "clock_pad_$added"
    set buffer [odb::dbInst_create $block $master $name]
    set padded_net [odb::dbNet_create $block "${name}_net"]
    $padded_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $padded_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $padded_net
    lassign [[lindex $loads 0] getAvgXY] found x y
    $buffer setLocation [expr { round($x) }] [expr { round($y) }]
    $buffer setPlacementStatus PLACED
    incr added
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set padded [mean_register_arrival clk]
    set step [expr { $padded - $mean }]
    set mean $padded
  }
  for { set index 0 } { $index < $added } { incr index } {
    set_dont_touch [get_cells clock_pad_$index]
  }
  puts [format "clock: %d pad buffers, mean register arrival %.1f ps against %.1f" $added $mean $target]
}

# mean of the early and late arrival of a rising clk at a pin, in ps
proc tap_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set at [string first "(clk ^) r " $text]
  if { $at < 0 || [scan [string range $text [expr { $at + 10 }] end] %f:%f early late] != 2 } {
    error "no clk arrival at $pin: $text"
  }
  return [expr { ($early + $late) / 2 }]
}

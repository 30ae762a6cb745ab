set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set band_height [expr { 10 * $dbu }]
set longest_chain 2500

# the port that clocks a pin, through buffers and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if { ![$input isInputSignal] || [$input getNet] eq "NULL" } { continue }
      if { [[$input getMTerm] getName] eq "CLK" || $next eq "" } {
        set next $input
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The RTL ties scan_out low, and placement may have buffered the tie. Only ties,
# buffers and inverters are taken away, so that no function is lost.
proc remove_drivers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set driver [$iterm getInst]
    if { ![regexp {^(TIE|BUF|INV|HB)} [[$driver getMaster] getName]] } {
      error "scan: [$net getName] is driven by [$driver getName], not by a tie"
    }
    $iterm disconnect
    set inputs {}
    foreach other [$driver getITerms] {
      if { [$other isInputSignal] && [$other getNet] ne "NULL" } {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads [llength [lmap load [$input getITerms] {
        if { [$load isInputSignal] } { set load } else { continue }
      }]]
      if { $loads == 0 && [llength [$input getBTerms]] == 0 } {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# synchronizer instances, whose stages stay together and in order so that a
# first stage never ends a chain and drives only its own second stage
set netlist [open $::env(RESULTS_DIR)/synth.v]
set text [read $netlist]
close $netlist
set synchronizers {}
foreach module $::env(SYNCHRONIZER_MODULES) {
  foreach { line path } [regexp -all -inline -line "^\\s*$module\\S*\\s+(\\S+)\\s*\\(" $text] {
    lappend synchronizers [string trimleft $path "\\"]
  }
}

# units: single flops, or the stages of one synchronizer
set units {}
set members {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set unit [$inst getName]
  foreach path $synchronizers {
    if { [string first "$path/" [$inst getName]] == 0 } {
      set unit $path
    }
  }
  dict lappend members $unit $inst
}

# the flop that feeds a pin, through inverters and buffers
proc feeding_flop { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [string match SDFH* [[$driver getMaster] getName]] } {
      return $driver
    }
    set inputs [lmap input [$driver getITerms] {
      if { [$input isInputSignal] } { set input } else { continue }
    }]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

dict for { unit flops } $members {
  if { [llength $flops] > 1 } {
    # order the stages by data flow
    set ordered {}
    set remaining $flops
    while { [llength $remaining] } {
      foreach flop $remaining {
        if { [feeding_flop [$flop findITerm D]] ni $remaining } { break }
      }
      lappend ordered $flop
      set remaining [lsearch -all -inline -not -exact $remaining $flop]
    }
    set flops $ordered
  }
  set first [lindex $flops 0]
  lassign [$first getLocation] x y
  set clock [clock_port [$first findITerm CLK]]
  dict lappend units $clock [list $x $y $flops [expr { $unit in $synchronizers }]]
}

# Scan ports stand on one edge, so every chain runs out through the half of its
# slab nearer scan_in and back through the other.
set die [$block getDieArea]
set first_index [lindex [split [lindex [split [lindex $::env(SCAN_CHAINS) 0] :] 1] ,] 0]
set first_scan_in [$block findBTerm "scan_in\[$first_index\]"]
set pin_box [[lindex [$first_scan_in getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set edge_gaps [list \
  S [expr { $pin_y - [$die yMin] }] N [expr { [$die yMax] - $pin_y }] \
  W [expr { $pin_x - [$die xMin] }] E [expr { [$die xMax] - $pin_x }]]
set scan_edge [lindex [lsort -integer -stride 2 -index 1 $edge_gaps] 0]

# lateral position along the scan edge, and depth away from it
proc edge_coordinates { x y } {
  global scan_edge die
  switch $scan_edge {
    S { return [list $x [expr { $y - [$die yMin] }]] }
    N { return [list $x [expr { [$die yMax] - $y }]] }
    W { return [list $y [expr { $x - [$die xMin] }]] }
    E { return [list $y [expr { [$die xMax] - $x }]] }
  }
}

proc snake { units band_height descending } {
  set items {}
  foreach unit $units {
    lassign [edge_coordinates [lindex $unit 0] [lindex $unit 1]] lateral depth
    set band [expr { $depth / $band_height }]
    lappend items [list [expr { $band % 2 ? -$lateral : $lateral }] $band $unit]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 0 $items]]
  if { $descending } {
    set order [lreverse $order]
  }
  return [lmap item $order { lindex $item 2 }]
}

# chains per clock, SCAN_CHAINS holding clock:index,index..
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  set indices [split $indices ,]
  if { ![dict exists $units $clock] } {
    puts "scan: no flops on $clock"
    continue
  }
  set by_lateral {}
  set flop_count 0
  foreach unit [dict get $units $clock] {
    lappend by_lateral [list [lindex [edge_coordinates [lindex $unit 0] [lindex $unit 1]] 0] $unit]
    incr flop_count [llength [lindex $unit 2]]
  }
  set by_lateral [lmap item [lsort -integer -index 0 $by_lateral] { lindex $item 1 }]
  set per_chain [expr { double($flop_count) / [llength $indices] }]

  # slabs of equal flop counts along the scan edge
  set slab 0
  set taken 0
  set slabs [lrepeat [llength $indices] {}]
  foreach unit $by_lateral {
    if { $taken >= ($slab + 1) * $per_chain && $slab < [llength $indices] - 1 } {
      incr slab
    }
    lset slabs $slab [concat [lindex $slabs $slab] [list $unit]]
    incr taken [llength [lindex $unit 2]]
  }

  foreach index $indices units_of_chain $slabs {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      error "scan: no ports scan_in/scan_out\[$index\] for a chain on $clock"
    }

    set half [expr { [llength $units_of_chain] / 2 }]
    set near [lrange $units_of_chain 0 [expr { $half - 1 }]]
    set far [lrange $units_of_chain $half end]
    set in_box [[lindex [$scan_in getBPins] 0] getBBox]
    lassign [edge_coordinates [$in_box xMin] [$in_box yMin]] in_lateral
    lassign [lindex $units_of_chain 0] first_x first_y
    lassign [lindex $units_of_chain end] last_x last_y
    lassign [edge_coordinates $first_x $first_y] first_lateral
    lassign [edge_coordinates $last_x $last_y] last_lateral
    if { abs($last_lateral - $in_lateral) < abs($first_lateral - $in_lateral) } {
      lassign [list $far $near] near far
    }
    set order [concat [snake $near $band_height 0] [snake $far $band_height 1]]

    # the flops nearest the ports start and end the chain
    set out_box [[lindex [$scan_out getBPins] 0] getBBox]
    foreach { port_box position } [list $in_box 0 $out_box end] {
      set nearest [lindex [lsort -integer -index 0 [lmap unit $order {
        list [expr { abs([lindex $unit 0] - [$port_box xMin]) + abs([lindex $unit 1] - [$port_box yMin]) }] $unit
      }]] 0 1]
      set order [lsearch -all -inline -not -exact $order $nearest]
      set order [linsert $order $position $nearest]
    }

    # a single-stage synchronizer must not end the chain
    set last [lindex $order end]
    if { [lindex $last 3] && [llength [lindex $last 2]] == 1 && [llength $order] > 1 } {
      set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    set previous [$scan_in getNet]
    set length 0
    foreach unit $order {
      foreach flop [lindex $unit 2] {
        connect_pin $flop SI $previous
        set previous [[$flop findITerm QN] getNet]
        if { $previous eq "NULL" } {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        incr length
      }
    }

    # the chain's last flop drives scan_out through a buffer
    set out_net [$scan_out getNet]
    remove_drivers $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex [lindex $order end] 2 end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "scan: chain $index on $clock, $length flops"
    if { $length > $longest_chain } {
      puts "Warning: scan chain $index holds $length flops, over $longest_chain"
    }
  }
}
global_connect

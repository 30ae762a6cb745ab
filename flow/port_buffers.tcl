# the buffer that a port's net holds alone, or NULL
proc port_buffer { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return NULL }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } { return NULL }
  set inst [[lindex $iterms 0] getInst]
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } { return NULL }
  return $inst
}

# signal ports with loads or a driver, clock ports left out
proc signal_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports } { continue }
    if { [$bterm getIoType] ni {INPUT OUTPUT} || ![llength [$net getITerms]] } { continue }
    lappend ports $bterm
  }
  return $ports
}

# Ports that buffer_ports leaves bare get their buffer here: inputs under
# case analysis, scan inputs that the stitch connects only after it, and scan
# outputs, which the stitch drives.
proc buffer_bare_ports { cell } {
  set added 0
  foreach bterm [signal_ports] {
    if { [port_buffer $bterm] ne "NULL" } { continue }
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
  puts "ports: $added port buffers added"
}

# Repair may take out or move a port buffer where a path is tight, which
# sign-off's electrical check does not allow. The buffer and the net between
# it and its port are therefore held under dont_touch.
proc keep_port_buffers {} {
  set kept 0
  set bare {}
  foreach bterm [signal_ports] {
    set buffer [port_buffer $bterm]
    if { $buffer eq "NULL" } {
      lappend bare [$bterm getName]
      continue
    }
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr kept
  }
  puts "ports: $kept port buffers kept, [llength $bare] ports without one[expr { [llength $bare] ? ": [lrange $bare 0 9]" : "" }]"
}

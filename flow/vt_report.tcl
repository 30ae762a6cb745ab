# threshold mix of the standard cells, warned above the SLVT limit
proc report_vt_mix { file } {
  set flavours {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] } {
      dict incr flavours $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  set report [open $file w]
  dict for { flavour count } $flavours {
    puts $report [format "%-4s %7d %5.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
  }
  if { [dict exists $flavours SL] && 100.0 * [dict get $flavours SL] / $total > $::env(SLVT_LIMIT) } {
    puts $report "Warning: SLVT cells above $::env(SLVT_LIMIT)% of all"
    puts "Warning: SLVT cells above $::env(SLVT_LIMIT)% of all"
  }
  close $report
}

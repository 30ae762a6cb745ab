# Hold in the scan shift mode, which the functional constraints cut from the
# scan ports. The shift constraints are read over the functional ones, and the
# functional cuts of the scan ports are taken back, because read_sdc adds to
# the constraints that are loaded. The functional constraints are read again
# afterwards, so that setup repair follows and undoes any loss of setup.
read_sdc [string map {.func.sdc .shift.sdc} $sdc_file]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
estimate_parasitics -placement
report_worst_slack -min -digits 1 > $reports/cts_shift_whs_before.rpt
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$hold_repair_options

# The functional repair sees no path from the scan inputs, so it would take
# out the buffers that were just added behind them. Every buffer in a string
# from a scan input is therefore held under dont_touch.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } { continue }
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } { break }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } { break }
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
  }
}
report_worst_slack -min -digits 1 > $reports/cts_shift_whs.rpt
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 5 -digits 1 > $reports/cts_shift_hold.rpt
read_sdc $sdc_file
estimate_parasitics -placement

# Second power session of a signed-off level, with only the clock nets
# toggling. Set before this file: libs, odb, spef, ports_sdc, activity,
# clock_instances, clock_ports and out_dir.

foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity

proc plain { name } { string map {\\ {}} $name }

# connectivity
set block [ord::get_db_block]
set table [open $out_dir/connectivity.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr { [$master isBlock] ? "macro" : "cell" }]
  puts $table [join [list inst [plain [$inst getName]] [$master getName] $kind] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    puts $table [join [list pin [plain [$inst getName]] [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
  puts $table [join [list port [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]] \t]
}
close $table

# clock nets: the clock ports' nets and the outputs of the tree's cells,
# their pins named as in the activity file
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $clock_instances [plain [$inst getName]]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      dict set clock_nets [[$iterm getNet] getName] 1
    }
  }
}
foreach port $clock_ports {
  dict set clock_nets [[[$block findBTerm $port] getNet] getName] 1
}
set clock_pins [dict create]
foreach name [dict keys $clock_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set clock_pins [string map {/ .} "[plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"] 1
  }
}
puts "CLOCK NETS [dict size $clock_nets] PINS [dict size $clock_pins]"

# every other pin and port keeps its duty but stops toggling
set stilled 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [dict exists $clock_pins $name] || ![info exists ::so::activity($name)] } { continue }
  sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
  incr stilled
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports || ![info exists ::so::activity($name)] } { continue }
  sta::set_power_input_port_activity $port 0 [lindex $::so::activity($name) 1]
}
puts "STILLED PINS $stilled"

set table [open $out_dir/clock_only.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "SPLIT DONE"

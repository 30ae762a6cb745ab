# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the error row SRAMs by 10%, because their only view is the typical one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128}]

# Budgets count from the mean clock arrival at the top's own registers, the
# reference of the hub's clock window ("Mattole-GRS integration notes",
# "Clocks"). In the top's own sessions the partitions are views without
# registers, so the helper's mean is that one. A session that reads the
# partitions' netlists too names the top's reference in grs_top_reference.
source /opt/signoff/sdc.tcl
if { [info exists ::grs_top_reference] } {
  set core $::grs_top_reference
} else {
  set core [at_mean_arrival clk]
}
set bus [at_mean_arrival hclk]

# source stream
set source_inputs [get_ports {src_tdata* src_tvalid src_tlast src_tuser}]
set_input_delay {*}$core -max 300 $source_inputs
set_input_delay {*}$core -min 0 $source_inputs
set_output_delay {*}$core -max 300 [get_ports src_tready]
set_output_delay {*}$core -min 0 [get_ports src_tready]

# exposure stream
set exposure_outputs [get_ports {exp_data* exp_valid exp_last}]
set_output_delay {*}$core -max 270 $exposure_outputs
set_output_delay {*}$core -min 0 $exposure_outputs
set_input_delay {*}$core -max 270 [get_ports exp_ready]
set_input_delay {*}$core -min 0 [get_ports exp_ready]

# ahb-lite slave
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# scan ports, chain 24 on hclk and chains 0 to 23 on clk
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$bus -max 2000 [get_ports {scan_in[24]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$bus -max 2000 [get_ports {scan_out[24]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[24]}]

# asynchronous resets
# Bound both resets to one core period and drop removal, because they reach only the clear pins of their reset synchronizers.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 680
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock crossings
# Bound each path between clk and hclk to one functional period of the receiving clock and drop hold,
# because every such path ends in a synchronizer or carries data that a request and acknowledge handshake holds.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 2000
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 680
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

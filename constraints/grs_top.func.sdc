# clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
set_max_transition -clock_path 80 [all_clocks]

# functional mode, with scan and test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] grs_top.io.sdc]

# Cut the scan ports in this mode, because with scan_en low no chain selects its scan input and scan_out is unused.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

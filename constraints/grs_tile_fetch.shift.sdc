# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 80 [all_clocks]

# scan shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derate the SRAMs by 10%, because their only view is the typical one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64}]

source [file join [file dirname [info script]] grs_partition.sdc]

--top lane_credit_harness
-y rtl
-y rtl/macros
--blackboxed-module fakeregfile_128x64
--blackboxed-module ICGx2_ASAP7_75t_R
kit_cells.sv
rtl/grs_pkg.sv
lane_credit_harness.sv

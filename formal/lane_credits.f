--top lane_credit_harness
-y rtl
-y rtl/macros
--blackboxed-module fakeregfile_128x64
kit_cells.sv
rtl/grs_pkg.sv
lane_credit_harness.sv

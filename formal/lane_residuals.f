-y rtl
-y rtl/macros
--blackboxed-module fakeregfile_128x64
--blackboxed-module ICGx2_ASAP7_75t_R
kit_cells.sv
rtl/grs_pkg.sv
rtl/line_unit.sv
residual_check.sv
lane_residual_harness.sv

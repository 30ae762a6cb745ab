-y rtl
-y rtl/macros
--blackboxed-module fakeregfile_128x64
kit_cells.sv
rtl/grs_pkg.sv
rtl/line_unit.sv
residual_check.sv
lane_residual_harness.sv

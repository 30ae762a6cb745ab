--blackboxed-module ICGx2_ASAP7_75t_R
kit_cells.sv
rtl/grs_pkg.sv
rtl/clock_gate.sv
rtl/line_unit.sv
residual_check.sv

kit_cells.sv
rtl/grs_pkg.sv
rtl/clock_gate.sv
rtl/line_unit.sv
residual_check.sv

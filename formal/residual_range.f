rtl/grs_pkg.sv
rtl/line_unit.sv
residual_check.sv

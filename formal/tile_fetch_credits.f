--top tile_fetch_credit_harness
-y rtl
-y rtl/macros
--blackboxed-module fakeram_256x64
kit_cells.sv
rtl/grs_pkg.sv
tile_fetch_credit_check.sv
tile_fetch_credit_harness.sv

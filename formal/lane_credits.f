--top lane_credit_harness
-y rtl
-y rtl/macros
--blackboxed-module fakeregfile_128x64
rtl/grs_pkg.sv
lane_credit_harness.sv

tests/tb_pkg.sv
tests/tb_ahb_checker.sv
tests/tb_stream_checker.sv
tests/grs_tb.sv

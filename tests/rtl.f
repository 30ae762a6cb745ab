rtl/grs_pkg.sv
rtl/top_pkg.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/ahb_register_block.sv
rtl/clock_gate.sv
rtl/grs_lane.sv
rtl/grs_tile_fetch.sv
rtl/grs_top.sv
rtl/lane_ingress.sv
rtl/lane_row.sv
rtl/lane_sequencer.sv
rtl/line_unit.sv
rtl/regfile_128x64.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/sync_cell.sv
rtl/tile_fetch_descriptor.sv
rtl/tile_fetch_lane.sv
rtl/tile_fetch_source.sv
rtl/tile_fetch_staging.sv
rtl/tile_fetch_walker.sv
rtl/top_control.sv
rtl/top_deskew.sv
rtl/top_error_row.sv
rtl/top_flow.sv
rtl/top_ingress.sv
rtl/top_output.sv

module tile_fetch_credit_harness #(
  parameter int LINE_UNITS = 8
) (
  input logic         clk,
  input logic         rst_n,
  input logic [255:0] src_data,
  input logic         src_valid,
  input logic         src_last,
  input logic         src_first,
  input logic [3:0]   link_credit,
  input logic         cfg_start,
  input logic [15:0]  cfg_bands,
  input logic [8:0]   cfg_copy_count,
  input logic         cfg_table_write,
  input logic         cfg_table_read,
  input logic [7:0]   cfg_table_index,
  input logic [63:0]  cfg_table_wdata
);

  // Data and status outputs stay open, so that the data paths drop out of the model.
  grs_tile_fetch #(
    .LINE_UNITS (LINE_UNITS)
  ) u_tile_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (4'd0),
    .scan_out             (),
    .src_data             (src_data),
    .src_valid            (src_valid),
    .src_ready            (),
    .src_last             (src_last),
    .src_first            (src_first),
    .link0_data           (),
    .link0_valid          (),
    .link0_kind           (),
    .link0_credit         (link_credit[0]),
    .link1_data           (),
    .link1_valid          (),
    .link1_kind           (),
    .link1_credit         (link_credit[1]),
    .link2_data           (),
    .link2_valid          (),
    .link2_kind           (),
    .link2_credit         (link_credit[2]),
    .link3_data           (),
    .link3_valid          (),
    .link3_kind           (),
    .link3_credit         (link_credit[3]),
    .cfg_start            (cfg_start),
    .cfg_bands            (cfg_bands),
    .cfg_copy_count       (cfg_copy_count),
    .cfg_table_write      (cfg_table_write),
    .cfg_table_read       (cfg_table_read),
    .cfg_table_index      (cfg_table_index),
    .cfg_table_wdata      (cfg_table_wdata),
    .sts_table_done       (),
    .sts_table_rdata      (),
    .sts_busy             (),
    .sts_copy_overflow    (),
    .sts_segment_overflow (),
    .sts_source_error     ()
  );

endmodule

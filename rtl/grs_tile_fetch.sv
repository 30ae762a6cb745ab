module grs_tile_fetch
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = DEFAULT_LINE_UNITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [255:0] src_data,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic         src_last,
  input  logic         src_first,
  output logic [63:0]  link0_data,
  output logic         link0_valid,
  output logic [1:0]   link0_kind,
  input  logic         link0_credit,
  output logic [63:0]  link1_data,
  output logic         link1_valid,
  output logic [1:0]   link1_kind,
  input  logic         link1_credit,
  output logic [63:0]  link2_data,
  output logic         link2_valid,
  output logic [1:0]   link2_kind,
  input  logic         link2_credit,
  output logic [63:0]  link3_data,
  output logic         link3_valid,
  output logic [1:0]   link3_kind,
  input  logic         link3_credit,
  input  logic         cfg_start,
  input  logic [15:0]  cfg_bands,
  input  logic [8:0]   cfg_copy_count,
  input  logic         cfg_table_write,
  input  logic         cfg_table_read,
  input  logic [7:0]   cfg_table_index,
  input  logic [63:0]  cfg_table_wdata,
  output logic         sts_table_done,
  output logic [63:0]  sts_table_rdata,
  output logic         sts_busy,
  output logic         sts_copy_overflow,
  output logic         sts_segment_overflow,
  output logic         sts_source_error
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // reset port register and a second stage, to match the top's reset chain
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // configuration port registers
  logic        start_q;
  logic        table_write_q;
  logic        table_read_q;
  logic [15:0] bands_q;
  logic [8:0]  copy_count_q;
  logic [7:0]  table_index_q;
  logic [63:0] table_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q <= 1'b0;
      table_write_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      start_q <= cfg_start;
      table_write_q <= cfg_table_write;
      table_read_q <= cfg_table_read;
    end
  end

  always_ff @(posedge clk) begin
    bands_q <= cfg_bands;
    copy_count_q <= cfg_copy_count;
    table_index_q <= cfg_table_index;
    table_wdata_q <= cfg_table_wdata;
  end

  // frame
  logic       frame_active;
  logic       frame_start;
  logic [3:0] lane_idle;

  assign frame_start = start_q & !frame_active & (bands_q != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
    end else if (&lane_idle) begin
      frame_active <= 1'b0;
    end
  end

  assign sts_busy = frame_active;

  // source beats into the staging ring
  logic [3:0][5:0] lane_tiles_done;
  logic            write_valid;
  logic [8:0]      write_row;
  logic [255:0]    write_data;
  logic [10:0]     rows_written;

  tile_fetch_source #(
    .LINE_UNITS (LINE_UNITS)
  ) u_source (
    .clk             (clk),
    .rst_n           (reset_n),
    .frame_start     (frame_start),
    .bands           (bands_q),
    .src_data        (src_data),
    .src_valid       (src_valid),
    .src_ready       (src_ready),
    .src_last        (src_last),
    .src_first       (src_first),
    .lane_tiles_done (lane_tiles_done),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .rows_written    (rows_written),
    .source_error    (sts_source_error)
  );

  // staging banks
  logic [3:0]       request;
  logic [3:0][2:0]  request_bank;
  logic [3:0][7:0]  request_address;
  logic [3:0]       grant;
  logic [7:0][63:0] bank_data;

  tile_fetch_staging u_staging (
    .clk             (clk),
    .test_mode       (test_mode),
    .rst_n           (reset_n),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_data      (write_data),
    .request         (request),
    .request_bank    (request_bank),
    .request_address (request_address),
    .grant           (grant),
    .read_data       (bank_data)
  );

  // copy table and active lists
  logic [3:0][1:0]  lane_bands;
  logic [1:0]       buffer_ready;
  logic [1:0]       buffer_tag;
  logic [31:0]      list_valid;
  logic [31:0][5:0] list_line_first;
  logic [31:0][5:0] list_line_end;
  logic [31:0][11:0] list_first;
  logic [31:0][11:0] list_last;
  logic [31:0][2:0] list_phase_x;
  logic [31:0][2:0] list_phase_y;

  tile_fetch_walker #(
    .LINE_UNITS (LINE_UNITS)
  ) u_walker (
    .clk             (clk),
    .test_mode       (test_mode),
    .rst_n           (reset_n),
    .frame_start     (frame_start),
    .frame_active    (frame_active),
    .bands           (bands_q),
    .copy_count      (copy_count_q),
    .table_write     (table_write_q),
    .table_read      (table_read_q),
    .table_index     (table_index_q),
    .table_wdata     (table_wdata_q),
    .table_done      (sts_table_done),
    .table_rdata     (sts_table_rdata),
    .lane_bands      (lane_bands),
    .buffer_ready    (buffer_ready),
    .buffer_tag      (buffer_tag),
    .list_valid      (list_valid),
    .list_line_first (list_line_first),
    .list_line_end   (list_line_end),
    .list_first      (list_first),
    .list_last       (list_last),
    .list_phase_x    (list_phase_x),
    .list_phase_y    (list_phase_y),
    .copy_overflow   (sts_copy_overflow)
  );

  // lane links
  logic [3:0][63:0] link_data;
  logic [3:0]       link_valid;
  logic [3:0][1:0]  link_kind;
  logic [3:0]       link_credit;
  logic [3:0]       lane_segment_overflow;

  assign link_credit = {link3_credit, link2_credit, link1_credit, link0_credit};

  for (genvar k = 0; k < 4; k++) begin : g_lane
    tile_fetch_lane #(
      .LINE_UNITS (LINE_UNITS),
      .LANE       (k)
    ) u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .frame_start      (frame_start),
      .bands            (bands_q),
      .rows_written     (rows_written),
      .buffer_ready     (buffer_ready),
      .buffer_tag       (buffer_tag),
      .list_valid       (list_valid),
      .list_line_first  (list_line_first),
      .list_line_end    (list_line_end),
      .list_first       (list_first),
      .list_last        (list_last),
      .list_phase_x     (list_phase_x),
      .list_phase_y     (list_phase_y),
      .request          (request[k]),
      .request_bank     (request_bank[k]),
      .request_address  (request_address[k]),
      .grant            (grant[k]),
      .bank_data        (bank_data),
      .link_data        (link_data[k]),
      .link_valid       (link_valid[k]),
      .link_kind        (link_kind[k]),
      .link_credit      (link_credit[k]),
      .tiles_done       (lane_tiles_done[k]),
      .band_low         (lane_bands[k]),
      .idle             (lane_idle[k]),
      .segment_overflow (lane_segment_overflow[k])
    );
  end

  assign link0_data = link_data[0];
  assign link0_valid = link_valid[0];
  assign link0_kind = link_kind[0];
  assign link1_data = link_data[1];
  assign link1_valid = link_valid[1];
  assign link1_kind = link_kind[1];
  assign link2_data = link_data[2];
  assign link2_valid = link_valid[2];
  assign link2_kind = link_kind[2];
  assign link3_data = link_data[3];
  assign link3_valid = link_valid[3];
  assign link3_kind = link_kind[3];

  // status
  // lanes that find a third copy in the same cycle give a single pulse.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_segment_overflow <= 1'b0;
    end else begin
      sts_segment_overflow <= |lane_segment_overflow;
    end
  end

endmodule

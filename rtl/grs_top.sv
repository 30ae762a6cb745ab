module grs_top
  import top_pkg::*;
#(
  parameter int LINE_UNITS = grs_pkg::DEFAULT_LINE_UNITS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] src_tdata,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic         src_tlast,
  input  logic         src_tuser,
  output logic [127:0] exp_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic         exp_last,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  localparam int PIXEL_BITS = 4 * LINE_UNITS;

  // The lanes and the tile fetch are hardened blocks, instantiated without a
  // parameter override, so they take the package's size. The top's size must
  // be the same: set it in grs_pkg (DEFAULT_LINE_UNITS), not here alone.
  if (LINE_UNITS != grs_pkg::DEFAULT_LINE_UNITS) begin : g_size_check
    $fatal(1, "grs_top: LINE_UNITS is %0d but the partitions are built at grs_pkg::DEFAULT_LINE_UNITS = %0d",
           LINE_UNITS, grs_pkg::DEFAULT_LINE_UNITS);
  end

  // core reset, two synchronizer flops and two plain stages before any fan-out
  logic       core_sync_n;
  logic [1:0] core_stage_n;
  logic [3:0] lane_reset_n;
  logic       fetch_reset_n;
  logic [2:0] core_chain_n;
  logic       core_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_sync_n)
  );

  // partitions add two stages of their own, the top chain matches them
  always_ff @(posedge clk) begin
    core_stage_n <= {core_stage_n[0], core_sync_n};
    lane_reset_n <= {4{core_stage_n[1]}};
    fetch_reset_n <= core_stage_n[1];
    core_chain_n <= {core_chain_n[1:0], core_stage_n[1]};
  end

  assign core_reset_n = core_chain_n[2];

  // bus reset
  logic       bus_sync_n;
  logic [1:0] bus_stage_n;
  logic       bus_reset_n;

  reset_sync u_bus_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (bus_sync_n)
  );

  always_ff @(posedge hclk) begin
    bus_stage_n <= {bus_stage_n[0], bus_sync_n};
  end

  assign bus_reset_n = bus_stage_n[1];

  // each domain sees the other's reset
  logic core_ready;
  logic bus_ready;

  sync_cell u_core_ready_sync (
    .clk      (hclk),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  sync_cell u_bus_ready_sync (
    .clk      (clk),
    .data_in  (bus_reset_n),
    .data_out (bus_ready)
  );

  // register block and crossings
  logic                   command_request;
  logic [1:0]             command_kind;
  logic [15:0]            command_bands;
  logic [8:0]             command_copies;
  logic [7:0]             command_index;
  logic [63:0]            command_data;
  logic                   command_acknowledge;
  logic                   response_refused;
  logic                   response_parity;
  logic [63:0]            response_data;
  logic                   status_request;
  logic [STATUS_BITS-1:0] status_word;
  logic                   status_acknowledge;

  ahb_register_block #(
    .LINE_UNITS (LINE_UNITS)
  ) u_registers (
    .hclk                (hclk),
    .reset_n             (bus_reset_n),
    .core_ready          (core_ready),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .command_request     (command_request),
    .command_kind        (command_kind),
    .command_bands       (command_bands),
    .command_copies      (command_copies),
    .command_index       (command_index),
    .command_data        (command_data),
    .command_acknowledge (command_acknowledge),
    .response_refused    (response_refused),
    .response_parity     (response_parity),
    .response_data       (response_data),
    .status_request      (status_request),
    .status_word         (status_word),
    .status_acknowledge  (status_acknowledge)
  );

  logic        frame_start;
  logic [15:0] frame_bands;
  logic        band_taken;
  logic        beat_taken;
  logic        cfg_start;
  logic [15:0] cfg_bands;
  logic [8:0]  cfg_copy_count;
  logic        cfg_table_write;
  logic        cfg_table_read;
  logic [7:0]  cfg_table_index;
  logic [63:0] cfg_table_wdata;
  logic        sts_table_done;
  logic [63:0] sts_table_rdata;
  logic        sts_busy;
  logic        sts_copy_overflow;
  logic        sts_segment_overflow;
  logic        sts_source_error;

  top_control u_control (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .bus_ready            (bus_ready),
    .command_request      (command_request),
    .command_kind         (command_kind),
    .command_bands        (command_bands),
    .command_copies       (command_copies),
    .command_index        (command_index),
    .command_data         (command_data),
    .command_acknowledge  (command_acknowledge),
    .response_refused     (response_refused),
    .response_parity      (response_parity),
    .response_data        (response_data),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge),
    .frame_start          (frame_start),
    .frame_bands          (frame_bands),
    .band_taken           (band_taken),
    .cfg_start            (cfg_start),
    .cfg_bands            (cfg_bands),
    .cfg_copy_count       (cfg_copy_count),
    .cfg_table_write      (cfg_table_write),
    .cfg_table_read       (cfg_table_read),
    .cfg_table_index      (cfg_table_index),
    .cfg_table_wdata      (cfg_table_wdata),
    .sts_table_done       (sts_table_done),
    .sts_table_rdata      (sts_table_rdata),
    .sts_busy             (sts_busy),
    .sts_copy_overflow    (sts_copy_overflow),
    .sts_segment_overflow (sts_segment_overflow),
    .sts_source_error     (sts_source_error)
  );

  // ingress
  logic [255:0] src_data;
  logic         src_valid;
  logic         src_ready;
  logic         src_last;
  logic         src_first;

  top_ingress #(
    .LINE_UNITS (LINE_UNITS)
  ) u_ingress (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .frame_start (frame_start),
    .frame_bands (frame_bands),
    .src_tdata   (src_tdata),
    .src_tvalid  (src_tvalid),
    .src_tready  (src_tready),
    .src_tlast   (src_tlast),
    .src_tuser   (src_tuser),
    .src_data    (src_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_last    (src_last),
    .src_first   (src_first)
  );

  // flow control
  logic [3:0] flow_advance;
  logic [3:0] flow_start;
  logic [3:0] flow_ready;
  logic       step_enable;
  logic       step_column;
  logic       step_column_last;
  logic       step_residual;
  logic       step_band_end;

  top_flow #(
    .LINE_UNITS (LINE_UNITS)
  ) u_flow (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .frame_start      (frame_start),
    .frame_bands      (frame_bands),
    .lane_ready       (flow_ready),
    .beat_taken       (beat_taken),
    .flow_advance     (flow_advance),
    .flow_start       (flow_start),
    .step_enable      (step_enable),
    .step_column      (step_column),
    .step_column_last (step_column_last),
    .step_residual    (step_residual),
    .step_band_end    (step_band_end)
  );

  // lanes, residuals pass straight from one lane to the next
  logic [3:0][PIXEL_BITS-1:0] pix_data;
  logic [3:0][11:0]           err_in_data;
  logic [3:0]                 err_in_valid;
  logic [3:0][11:0]           err_out_data;
  logic [3:0]                 err_out_valid;
  logic [3:0][63:0]           link_data;
  logic [3:0]                 link_valid;
  logic [3:0][1:0]            link_kind;
  logic [3:0]                 link_credit;

  grs_lane u_lane_0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .link_data     (link_data[0]),
    .link_valid    (link_valid[0]),
    .link_kind     (link_kind[0]),
    .link_credit   (link_credit[0]),
    .flow_advance  (flow_advance[0]),
    .flow_start    (flow_start[0]),
    .flow_ready    (flow_ready[0]),
    .pix_data      (pix_data[0]),
    .err_in_data   (err_in_data[0]),
    .err_in_valid  (err_in_valid[0]),
    .err_out_data  (err_out_data[0]),
    .err_out_valid (err_out_valid[0])
  );

  grs_lane u_lane_1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .link_data     (link_data[1]),
    .link_valid    (link_valid[1]),
    .link_kind     (link_kind[1]),
    .link_credit   (link_credit[1]),
    .flow_advance  (flow_advance[1]),
    .flow_start    (flow_start[1]),
    .flow_ready    (flow_ready[1]),
    .pix_data      (pix_data[1]),
    .err_in_data   (err_in_data[1]),
    .err_in_valid  (err_in_valid[1]),
    .err_out_data  (err_out_data[1]),
    .err_out_valid (err_out_valid[1])
  );

  grs_lane u_lane_2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .link_data     (link_data[2]),
    .link_valid    (link_valid[2]),
    .link_kind     (link_kind[2]),
    .link_credit   (link_credit[2]),
    .flow_advance  (flow_advance[2]),
    .flow_start    (flow_start[2]),
    .flow_ready    (flow_ready[2]),
    .pix_data      (pix_data[2]),
    .err_in_data   (err_in_data[2]),
    .err_in_valid  (err_in_valid[2]),
    .err_out_data  (err_out_data[2]),
    .err_out_valid (err_out_valid[2])
  );

  grs_lane u_lane_3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .link_data     (link_data[3]),
    .link_valid    (link_valid[3]),
    .link_kind     (link_kind[3]),
    .link_credit   (link_credit[3]),
    .flow_advance  (flow_advance[3]),
    .flow_start    (flow_start[3]),
    .flow_ready    (flow_ready[3]),
    .pix_data      (pix_data[3]),
    .err_in_data   (err_in_data[3]),
    .err_in_valid  (err_in_valid[3]),
    .err_out_data  (err_out_data[3]),
    .err_out_valid (err_out_valid[3])
  );

  for (genvar k = 1; k < 4; k++) begin : g_residual_chain
    assign err_in_data[k] = err_out_data[k-1];
    assign err_in_valid[k] = err_out_valid[k-1];
  end

  // tile fetch
  grs_tile_fetch u_tile_fetch (
    .clk                  (clk),
    .rst_n                (fetch_reset_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16]),
    .src_data             (src_data),
    .src_valid            (src_valid),
    .src_ready            (src_ready),
    .src_last             (src_last),
    .src_first            (src_first),
    .link0_data           (link_data[0]),
    .link0_valid          (link_valid[0]),
    .link0_kind           (link_kind[0]),
    .link0_credit         (link_credit[0]),
    .link1_data           (link_data[1]),
    .link1_valid          (link_valid[1]),
    .link1_kind           (link_kind[1]),
    .link1_credit         (link_credit[1]),
    .link2_data           (link_data[2]),
    .link2_valid          (link_valid[2]),
    .link2_kind           (link_kind[2]),
    .link2_credit         (link_credit[2]),
    .link3_data           (link_data[3]),
    .link3_valid          (link_valid[3]),
    .link3_kind           (link_kind[3]),
    .link3_credit         (link_credit[3]),
    .cfg_start            (cfg_start),
    .cfg_bands            (cfg_bands),
    .cfg_copy_count       (cfg_copy_count),
    .cfg_table_write      (cfg_table_write),
    .cfg_table_read       (cfg_table_read),
    .cfg_table_index      (cfg_table_index),
    .cfg_table_wdata      (cfg_table_wdata),
    .sts_table_done       (sts_table_done),
    .sts_table_rdata      (sts_table_rdata),
    .sts_busy             (sts_busy),
    .sts_copy_overflow    (sts_copy_overflow),
    .sts_segment_overflow (sts_segment_overflow),
    .sts_source_error     (sts_source_error)
  );

  // top chains are stitched in the layout
  assign scan_out[24:20] = '0;

  // error row between lane 3 and lane 0
  top_error_row u_error_row (
    .clk           (clk),
    .test_mode     (test_mode),
    .rst_n         (core_reset_n),
    .frame_start   (frame_start),
    .step_enable   (step_enable),
    .step_column   (step_column),
    .step_residual (step_residual),
    .step_band_end (step_band_end),
    .err_out_data  (err_out_data[3]),
    .err_in_data   (err_in_data[0]),
    .err_in_valid  (err_in_valid[0])
  );

  // deskew, packer and output fifo
  logic [16*LINE_UNITS-1:0] column_data;
  logic                     column_valid;
  logic                     column_last;

  top_deskew #(
    .LINE_UNITS (LINE_UNITS)
  ) u_deskew (
    .clk         (clk),
    .step_enable (step_enable),
    .pix_data    (pix_data),
    .column_data (column_data)
  );

  // a column is complete in the cycle after its step
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      column_valid <= 1'b0;
      column_last <= 1'b0;
    end else begin
      column_valid <= step_enable && step_column;
      column_last <= step_enable && step_column_last;
    end
  end

  top_output #(
    .LINE_UNITS (LINE_UNITS)
  ) u_output (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .column_valid (column_valid),
    .column_last  (column_last),
    .column_data  (column_data),
    .exp_data     (exp_data),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_last     (exp_last),
    .beat_taken   (beat_taken),
    .band_taken   (band_taken)
  );

endmodule

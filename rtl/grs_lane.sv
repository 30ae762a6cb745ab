module grs_lane
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = DEFAULT_LINE_UNITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,
  input  logic [63:0]               link_data,
  input  logic                      link_valid,
  input  logic [1:0]                link_kind,
  output logic                      link_credit,
  input  logic                      flow_advance,
  input  logic                      flow_start,
  output logic                      flow_ready,
  output logic [4*LINE_UNITS-1:0]   pix_data,
  input  logic [11:0]               err_in_data,
  input  logic                      err_in_valid,
  output logic [11:0]               err_out_data,
  output logic                      err_out_valid
);

  localparam int ROWS = lane_rows(LINE_UNITS);
  localparam int SLOTS = lane_slots(LINE_UNITS);

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  // two reset stages, as in the tile fetch and the top's own chain
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n <= reset_port_n;
  end

  // port registers
  logic        port_advance;
  logic        port_start;
  logic        port_link_valid;
  logic [1:0]  port_link_kind;
  logic [63:0] port_link_data;
  logic        step;
  logic        restart_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_advance <= 1'b0;
      port_start <= 1'b0;
      port_link_valid <= 1'b0;
      step <= 1'b0;
      restart_step <= 1'b0;
    end else begin
      port_advance <= flow_advance;
      port_start <= flow_start;
      port_link_valid <= link_valid;
      step <= port_advance;
      restart_step <= port_advance && port_start;
    end
  end

  always_ff @(posedge clk) begin
    port_link_kind <= link_kind;
    port_link_data <= link_data;
  end

  // residuals of the line above, taken on every step
  logic [11:0] above_data;
  logic        above_valid;

  always_ff @(posedge clk) begin
    if (step) begin
      above_data <= err_in_data;
      above_valid <= err_in_valid;
    end
  end

  // row store
  logic [LINE_UNITS-1:0] descriptor_write;
  logic [1:0]            write_slot;
  logic                  even_write;
  logic [6:0]            even_write_address;
  logic                  odd_write;
  logic [6:0]            odd_write_address;
  logic                  tile_done;
  logic                  tile_free;
  logic [SLOTS-1:0]      slot_full;

  lane_ingress #(
    .LINE_UNITS (LINE_UNITS)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (reset_n),
    .link_valid       (port_link_valid),
    .link_kind        (port_link_kind),
    .tile_free        (tile_free),
    .descriptor_write (descriptor_write),
    .write_slot       (write_slot),
    .even_write       (even_write),
    .even_address     (even_write_address),
    .odd_write        (odd_write),
    .odd_address      (odd_write_address),
    .tile_done        (tile_done),
    .slot_full        (slot_full),
    .link_credit      (link_credit)
  );

  logic        even_read;
  logic [6:0]  even_read_address;
  logic [63:0] even_word;
  logic        odd_read;
  logic [6:0]  odd_read_address;
  logic [63:0] odd_word;

  regfile_128x64 u_rows_even (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (even_read),
    .read_address  (even_read_address),
    .read_data     (even_word),
    .write_enable  (even_write),
    .write_address (even_write_address),
    .write_data    (port_link_data)
  );

  regfile_128x64 u_rows_odd (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (odd_read),
    .read_address  (odd_read_address),
    .read_data     (odd_word),
    .write_enable  (odd_write),
    .write_address (odd_write_address),
    .write_data    (port_link_data)
  );

  // read sequencer
  logic                  band_begin;
  logic [LINE_UNITS-1:0] unit_start;
  logic [LINE_UNITS-1:0] start_next;
  logic [LINE_UNITS-1:0] shift_start;
  logic [LINE_UNITS-1:0] band_end;
  logic [LINE_UNITS-1:0] tile_end;
  logic [ROWS-1:0]       row_shift;
  logic [ROWS-1:0]       row_load;
  logic [ROWS-1:0]       row_prime;

  lane_sequencer #(
    .LINE_UNITS (LINE_UNITS)
  ) u_sequencer (
    .clk          (clk),
    .rst_n        (reset_n),
    .advance      (port_advance),
    .start        (port_start),
    .tile_done    (tile_done),
    .slot_full    (slot_full),
    .shift_start  (shift_start),
    .band_end     (band_end),
    .band_begin   (band_begin),
    .even_read    (even_read),
    .even_address (even_read_address),
    .odd_read     (odd_read),
    .odd_address  (odd_read_address),
    .row_shift    (row_shift),
    .row_load     (row_load),
    .row_prime    (row_prime),
    .flow_ready   (flow_ready)
  );

  // row windows
  logic [2*DRAIN_STEPS+2:0] window [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    lane_row #(
      .LOAD_LEAD ((row == 0) ? 2 : 1)
    ) u_row (
      .clk    (clk),
      .shift  (row_shift[row]),
      .load   (row_load[row]),
      .prime  (row_prime[row]),
      .word   ((row % 2 == 0) ? even_word : odd_word),
      .window (window[row])
    );
  end

  // line units
  logic signed [11:0] above [LINE_UNITS];
  logic [LINE_UNITS-1:0] above_known;
  logic signed [11:0] residual [LINE_UNITS];
  logic [LINE_UNITS-1:0] residual_valid;

  assign unit_start[0] = port_start || band_begin;
  assign above[0] = above_data;
  assign above_known[0] = above_valid;

  for (genvar unit = 1; unit < LINE_UNITS; unit++) begin : g_chain
    assign unit_start[unit] = start_next[unit-1];
    assign above[unit] = residual[unit-1];
    assign above_known[unit] = 1'b1;
  end

  for (genvar unit = 0; unit < LINE_UNITS; unit++) begin : g_unit
    line_unit #(
      .LINE_UNITS (LINE_UNITS),
      .FIRST      (unit == 0),
      .LAST       (unit == LINE_UNITS - 1)
    ) u_unit (
      .clk              (clk),
      .test_mode        (test_mode),
      .rst_n            (reset_n),
      .advance          (port_advance),
      .restart          (port_advance && port_start),
      .start            (unit_start[unit]),
      .start_next       (start_next[unit]),
      .shift_start      (shift_start[unit]),
      .band_end         (band_end[unit]),
      .tile_end         (tile_end[unit]),
      .descriptor_write (descriptor_write[unit]),
      .descriptor_slot  (write_slot),
      .descriptor_data  (port_link_data[41:0]),
      .top_window       (window[2*unit]),
      .middle_window    (window[2*unit+1]),
      .bottom_window    (window[2*unit+2]),
      .above            (above[unit]),
      .above_valid      (above_known[unit]),
      .residual         (residual[unit]),
      .residual_valid   (residual_valid[unit]),
      .level_out        (pix_data[4*unit +: 4])
    );
  end

  // a tile is free once the bottom unit has taken its last pixel
  assign tile_free = tile_end[LINE_UNITS-1];

  // residuals of the bottom line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_out_valid <= 1'b0;
    end else if (step) begin
      err_out_valid <= residual_valid[LINE_UNITS-1] && !restart_step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      err_out_data <= residual[LINE_UNITS-1];
    end
  end

endmodule

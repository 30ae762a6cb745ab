module tile_fetch_walker
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                clk,
  input  logic                test_mode,
  input  logic                rst_n,
  input  logic                frame_start,
  input  logic                frame_active,
  input  logic [15:0]         bands,
  input  logic [8:0]          copy_count,
  input  logic                table_write,
  input  logic                table_read,
  input  logic [7:0]          table_index,
  input  logic [63:0]         table_wdata,
  output logic                table_done,
  output logic [63:0]         table_rdata,
  input  logic [3:0][1:0]     lane_bands,
  output logic [1:0]          buffer_ready,
  output logic [1:0]          buffer_tag,
  output logic [31:0]         list_valid,
  output logic [31:0][5:0]    list_line_first,
  output logic [31:0][5:0]    list_line_end,
  output logic [31:0][11:0]   list_first,
  output logic [31:0][11:0]   list_last,
  output logic [31:0][2:0]    list_phase_x,
  output logic [31:0][2:0]    list_phase_y,
  output logic                copy_overflow
);

  localparam int BAND_LINES = 4 * LINE_UNITS;
  localparam logic [5:0] LINES = 6'(BAND_LINES);

  // walk control
  logic        walking;
  logic [15:0] walk_band;
  logic [21:0] walk_line;
  logic [21:0] walk_line_end;
  logic [8:0]  walk_index;
  logic [4:0]  filled;
  logic        walk_buffer;
  logic        lanes_clear;
  logic        start_walk;
  logic        reading;
  logic        walk_end;

  logic        fetched;
  logic        entry_valid;
  logic        range_valid;
  logic        meets_valid;

  assign walk_buffer = walk_band[0];

  // a buffer is rebuilt once no lane is left on the band it holds
  always_comb begin
    lanes_clear = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (lane_bands[k] == walk_band[1:0] - 2'd2) begin
        lanes_clear = 1'b0;
      end
    end
  end

  assign start_walk = frame_active & !walking & (walk_band != bands) & lanes_clear;
  assign reading = walking & (walk_index != copy_count);
  assign walk_end = walking & !reading & !fetched & !entry_valid & !range_valid & !meets_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_band <= '0;
      walk_line <= '0;
      walk_line_end <= 22'(BAND_LINES);
      walk_index <= '0;
      buffer_ready <= '0;
      buffer_tag <= '0;
    end else if (frame_start) begin
      walking <= 1'b0;
      walk_band <= '0;
      walk_line <= '0;
      walk_line_end <= 22'(BAND_LINES);
      buffer_ready <= '0;
    end else if (start_walk) begin
      walking <= 1'b1;
      walk_index <= '0;
      buffer_ready[walk_buffer] <= 1'b0;
    end else if (walk_end) begin
      walking <= 1'b0;
      walk_band <= walk_band + 16'd1;
      walk_line <= walk_line_end;
      walk_line_end <= walk_line_end + 22'(BAND_LINES);
      buffer_ready[walk_buffer] <= 1'b1;
      buffer_tag[walk_buffer] <= walk_band[1];
    end else if (reading) begin
      walk_index <= walk_index + 9'd1;
    end
  end

  // copy table
  logic        access;
  logic        access_pending;
  logic        access_read;
  logic [63:0] read_data;

  assign access = (table_write | table_read) & !frame_active;

  sram_256x64 u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (reading | access),
    .write      (access & table_write),
    .address    (frame_active ? walk_index[7:0] : table_index),
    .write_data (table_wdata),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_read <= 1'b0;
      table_done <= 1'b0;
    end else begin
      access_pending <= access;
      access_read <= access & !table_write;
      table_done <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_pending & access_read) begin
      table_rdata <= read_data;
    end
  end

  // entry fields
  logic [62:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      fetched <= reading;
      entry_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (fetched) begin
      entry <= read_data[62:0];
    end
  end

  logic [11:0] entry_x;
  logic [12:0] entry_width;
  logic [15:0] entry_y;
  logic [15:0] entry_height;

  assign entry_x = entry[11:0];
  assign entry_width = entry[24:12];
  assign entry_y = entry[40:25];
  assign entry_height = entry[56:41];

  // lines against the band, right edge
  // the band test compares lines instead of subtracting them, and the low
  // six bits of each difference are enough for a line inside the band.
  logic        range_nonzero;
  logic        range_before;
  logic        range_inside;
  logic [5:0]  range_line_first;
  logic [16:0] range_y_end;
  logic [13:0] range_x_end;
  logic [11:0] range_x;
  logic [2:0]  range_phase_x;
  logic [2:0]  range_phase_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      range_nonzero <= (entry_width != '0) & (entry_height != '0);
      range_before <= {6'd0, entry_y} < walk_line;
      range_inside <= {6'd0, entry_y} < walk_line_end;
      range_line_first <= entry_y[5:0] - walk_line[5:0];
      range_y_end <= {1'b0, entry_y} + {1'b0, entry_height};
      range_x_end <= {2'd0, entry_x} + {1'b0, entry_width};
      range_x <= entry_x;
      range_phase_x <= entry[59:57];
      range_phase_y <= entry[62:60];
    end
  end

  // band test and clipping
  logic        meets;
  logic [5:0]  meets_line_first;
  logic [5:0]  meets_line_end;
  logic [11:0] meets_first;
  logic [11:0] meets_last;
  logic [2:0]  meets_phase_x;
  logic [2:0]  meets_phase_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meets_valid <= 1'b0;
    end else begin
      meets_valid <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (range_valid) begin
      meets <= range_nonzero & range_inside & ({5'd0, range_y_end} > walk_line);
      meets_line_first <= range_before ? 6'd0 : range_line_first;
      meets_line_end <= ({5'd0, range_y_end} >= walk_line_end) ? LINES : range_y_end[5:0] - walk_line[5:0];
      meets_first <= range_x;
      meets_last <= range_x_end[13:12] != 2'd0 ? 12'd4095 : 12'(range_x_end - 14'd1);
      meets_phase_x <= range_phase_x;
      meets_phase_y <= range_phase_y;
    end
  end

  // active list
  logic [4:0] append_entry;
  logic       append;

  assign append_entry = {walk_buffer, filled[3:0]};
  assign append = meets_valid & meets & !filled[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      list_valid <= '0;
      copy_overflow <= 1'b0;
    end else begin
      copy_overflow <= meets_valid & meets & filled[4];
      if (start_walk) begin
        filled <= '0;
        list_valid[walk_buffer * 16 +: 16] <= '0;
      end else if (append) begin
        filled <= filled + 5'd1;
        list_valid[append_entry] <= 1'b1;
      end
    end
  end

  // each entry on its own gated clock
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (append && append_entry == 5'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      list_line_first[entry] <= meets_line_first;
      list_line_end[entry] <= meets_line_end;
      list_first[entry] <= meets_first;
      list_last[entry] <= meets_last;
      list_phase_x[entry] <= meets_phase_x;
      list_phase_y[entry] <= meets_phase_y;
    end
  end

endmodule

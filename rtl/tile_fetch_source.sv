module tile_fetch_source
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_start,
  input  logic [15:0]         bands,
  input  logic [255:0]        src_data,
  input  logic                src_valid,
  output logic                src_ready,
  input  logic                src_last,
  input  logic                src_first,
  input  logic [3:0][5:0]     lane_tiles_done,
  output logic                write_valid,
  output logic [8:0]          write_row,
  output logic [255:0]        write_data,
  output logic [10:0]         rows_written,
  output logic                source_error
);

  localparam int TILE_ROWS = band_rows(LINE_UNITS);
  localparam logic [6:0] LAST_ROW = 7'(TILE_ROWS - 1);
  localparam logic [9:0] TILE_SPACE = 10'(TILE_ROWS);
  localparam logic [4:0] LAST_TILE = 5'(TILES - 1);

  // port registers
  logic [255:0] data_q;
  logic         valid_q;
  logic         last_q;
  logic         first_q;
  logic         ready_seen;

  always_ff @(posedge clk) begin
    data_q <= src_data;
    last_q <= src_last;
    first_q <= src_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= src_valid;
      ready_seen <= src_ready;
    end
  end

  logic taken;

  assign taken = valid_q & ready_seen;

  // position of the beat in the input register
  logic        receiving;
  logic        expect_first;
  logic [6:0]  row;
  logic [4:0]  tile;
  logic [15:0] bands_left;
  logic        last_band;
  logic        final_tile;
  logic        final_beat;
  logic        next_to_final_beat;

  assign final_tile = last_band & (tile == LAST_TILE);
  assign final_beat = final_tile & (row == LAST_ROW);
  assign next_to_final_beat = final_tile & (row == LAST_ROW - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      expect_first <= 1'b0;
      row <= '0;
      tile <= '0;
      bands_left <= '0;
      last_band <= 1'b0;
    end else if (frame_start) begin
      receiving <= 1'b1;
      expect_first <= 1'b1;
      row <= '0;
      tile <= '0;
      bands_left <= bands;
      last_band <= (bands == 16'd1);
    end else if (taken) begin
      expect_first <= 1'b0;
      if (final_beat) begin
        receiving <= 1'b0;
      end
      if (row == LAST_ROW) begin
        row <= '0;
        tile <= tile + 5'd1;
        if (tile == LAST_TILE) begin
          bands_left <= bands_left - 16'd1;
          last_band <= (bands_left == 16'd2);
        end
      end else begin
        row <= row + 7'd1;
      end
    end
  end

  // tlast and tuser against the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_error <= 1'b0;
    end else begin
      source_error <= taken & ((last_q != (row == LAST_ROW)) | (first_q != expect_first));
    end
  end

  // staging ring occupancy
  logic [9:0] occupancy;
  logic [5:0] tiles_released;
  logic       release_tile;

  always_comb begin
    release_tile = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (lane_tiles_done[k] == tiles_released) begin
        release_tile = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      tiles_released <= '0;
      rows_written <= '0;
    end else if (frame_start) begin
      occupancy <= '0;
      tiles_released <= '0;
      rows_written <= '0;
    end else begin
      case ({taken, release_tile})
        2'b10: occupancy <= occupancy + 10'd1;
        2'b01: occupancy <= occupancy - TILE_SPACE;
        2'b11: occupancy <= occupancy + 10'd1 - TILE_SPACE;
        default: occupancy <= occupancy;
      endcase
      if (release_tile) begin
        tiles_released <= tiles_released + 6'd1;
      end
      if (taken) begin
        rows_written <= rows_written + 11'd1;
      end
    end
  end

  // ready one cycle ahead
  // two beats can be on their way when the register is set, the one in the
  // input register and the one that the current src_ready lets through. the
  // space and the beat count leave room for both.
  logic ready_next;

  always_comb begin
    ready_next = receiving & (occupancy <= 10'd509);
    if (final_beat & (taken | src_ready)) begin
      ready_next = 1'b0;
    end
    if (next_to_final_beat & taken & src_ready) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= ready_next;
    end
  end

  assign write_valid = taken;
  assign write_row = rows_written[8:0];
  assign write_data = data_q;

endmodule

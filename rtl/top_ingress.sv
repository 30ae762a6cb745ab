module top_ingress
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [15:0]  frame_bands,
  input  logic [255:0] src_tdata,
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic         src_tlast,
  input  logic         src_tuser,
  output logic [255:0] src_data,
  output logic         src_valid,
  input  logic         src_ready,
  output logic         src_last,
  output logic         src_first
);

  localparam int ROWS = band_rows(LINE_UNITS);
  localparam int ROW_BITS = $clog2(ROWS);

  // beats left in the frame
  logic                open;
  logic [ROW_BITS-1:0] row;
  logic [4:0]          tile;
  logic [15:0]         bands_left;
  logic                last_band;
  logic                accept;
  logic                final_beat;

  assign accept = src_tvalid && src_tready;
  assign final_beat = last_band && tile == 5'd31 && row == ROW_BITS'(ROWS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (frame_start) begin
      open <= 1'b1;
    end else if (accept && final_beat) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row <= '0;
      tile <= '0;
      bands_left <= frame_bands - 16'd1;
      last_band <= frame_bands == 16'd1;
    end else if (accept) begin
      if (row == ROW_BITS'(ROWS - 1)) begin
        row <= '0;
        tile <= tile + 1'b1;
        if (tile == 5'd31) begin
          bands_left <= bands_left - 16'd1;
          last_band <= bands_left == 16'd1;
        end
      end else begin
        row <= row + 1'b1;
      end
    end
  end

  // skid buffer, src_tready from a register
  logic         output_free;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_first;
  logic         skid_valid_next;

  assign output_free = !src_valid || src_ready;
  assign skid_valid_next = !output_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
      skid_valid <= 1'b0;
      src_tready <= 1'b0;
    end else begin
      if (output_free) begin
        src_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      src_tready <= !skid_valid_next && (frame_start || (open && !(accept && final_beat)));
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      {skid_first, skid_last, skid_data} <= {src_tuser, src_tlast, src_tdata};
    end
    if (output_free) begin
      {src_first, src_last, src_data} <= skid_valid ? {skid_first, skid_last, skid_data}
                                                    : {src_tuser, src_tlast, src_tdata};
    end
  end

endmodule

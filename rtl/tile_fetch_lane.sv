module tile_fetch_lane
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8,
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                frame_start,
  input  logic [15:0]         bands,
  input  logic [10:0]         rows_written,
  input  logic [1:0]          buffer_ready,
  input  logic [1:0]          buffer_tag,
  input  logic [31:0]         list_valid,
  input  logic [31:0][5:0]    list_line_first,
  input  logic [31:0][5:0]    list_line_end,
  input  logic [31:0][11:0]   list_first,
  input  logic [31:0][11:0]   list_last,
  input  logic [31:0][2:0]    list_phase_x,
  input  logic [31:0][2:0]    list_phase_y,
  output logic                request,
  output logic [2:0]          request_bank,
  output logic [7:0]          request_address,
  input  logic                grant,
  input  logic [7:0][63:0]    bank_data,
  output logic [63:0]         link_data,
  output logic                link_valid,
  output logic [1:0]          link_kind,
  input  logic                link_credit,
  output logic [5:0]          tiles_done,
  output logic [1:0]          band_low,
  output logic                idle,
  output logic                segment_overflow
);

  localparam logic [4:0]  LAST_ROW = 5'(2 * LINE_UNITS);
  localparam logic [4:0]  LAST_TILE = 5'(TILES - 1);
  localparam logic [10:0] FIRST_ROW = 11'(2 * LINE_UNITS * LANE);
  localparam logic [10:0] NEXT_TILE_ROW = 11'(band_rows(LINE_UNITS) - 2 * LINE_UNITS);
  localparam logic [5:0]  FIRST_LINE = 6'(LINE_UNITS * LANE);
  localparam logic [5:0]  LAST_LINE = 6'(LINE_UNITS * LANE + LINE_UNITS - 1);
  localparam logic [8:0]  CREDITS = 9'(lane_credits(LINE_UNITS));

  // credits
  // the count trails the link by one cycle, so that no sum lies between a
  // grant and a register. credit_ok is formed one cycle ahead from the count
  // and the previous cycle's issue and return.
  logic       credit_q;
  logic       returned;
  logic       spent;
  logic [8:0] credits;
  logic       credit_ok;
  logic       one_left;
  logic       two_left;
  logic       issue_descriptor;
  logic       issue_row;
  logic       issue;

  assign issue_row = grant;
  assign issue = issue_descriptor | issue_row;

  always_comb begin
    case ({returned, spent})
      2'b10: begin
        one_left = 1'b1;
        two_left = credits != '0;
      end
      2'b01: begin
        one_left = credits[8:1] != '0;
        two_left = (credits[8:2] != '0) | (&credits[1:0]);
      end
      default: begin
        one_left = credits != '0;
        two_left = credits[8:1] != '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      returned <= 1'b0;
      spent <= 1'b0;
      credits <= CREDITS;
      credit_ok <= 1'b1;
    end else begin
      credit_q <= link_credit;
      returned <= credit_q;
      spent <= issue;
      credit_ok <= credit_q | two_left | (one_left & !issue);
      case ({returned, spent})
        2'b10: credits <= credits + 9'd1;
        2'b01: credits <= credits - 9'd1;
        default: credits <= credits;
      endcase
    end
  end

  // tile sequence
  logic        running;
  logic        describing;
  logic [5:0]  line;
  logic [1:0]  settle;
  logic [4:0]  row;
  logic [1:0]  word;
  logic [10:0] row_position;
  logic [10:0] next_row_position;
  logic [4:0]  tile;
  logic [1:0]  band;
  logic [15:0] bands_left;
  logic        band_done;
  logic        last_band;
  logic        row_end;
  logic        tile_end;
  logic        band_end;
  logic        list_ok;
  logic        staged_now;
  logic        staged_next;
  logic        stepped;
  logic        staged;

  assign list_ok = buffer_ready[band[0]] & (buffer_tag[band[0]] == band[1]);
  assign issue_descriptor = running & describing & credit_ok & list_ok;
  assign staged = stepped ? staged_next : staged_now;
  assign request = running & !describing & (settle == 2'd0) & credit_ok & staged;
  assign request_bank = {row_position[0], word};
  assign request_address = row_position[8:1];

  assign row_end = word == 2'd3;
  assign tile_end = row_end & (row == LAST_ROW);
  assign band_end = tile_end & (tile == LAST_TILE);
  assign last_band = bands_left == 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      describing <= 1'b0;
      line <= '0;
      settle <= '0;
      row <= '0;
      word <= '0;
      row_position <= '0;
      tile <= '0;
      band <= '0;
      tiles_done <= '0;
      stepped <= 1'b0;
    end else if (frame_start) begin
      running <= 1'b1;
      describing <= 1'b1;
      line <= FIRST_LINE;
      settle <= '0;
      row <= '0;
      word <= '0;
      row_position <= FIRST_ROW;
      tile <= '0;
      band <= '0;
      tiles_done <= '0;
      stepped <= 1'b0;
    end else begin
      stepped <= issue_row & row_end & (row != LAST_ROW);

      // descriptors
      // rows wait two cycles after the last descriptor because the
      // descriptor pipeline is two stages longer than a bank read.
      if (issue_descriptor) begin
        if (line == LAST_LINE) begin
          line <= FIRST_LINE;
          describing <= 1'b0;
          settle <= 2'd2;
        end else begin
          line <= line + 6'd1;
        end
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // row words
      if (issue_row) begin
        word <= word + 2'd1;
        if (row_end) begin
          row_position <= next_row_position;
          if (row == LAST_ROW) begin
            row <= '0;
            describing <= 1'b1;
            tile <= tile + 5'd1;
            tiles_done <= tiles_done + 6'd1;
            if (tile == LAST_TILE) begin
              band <= band + 2'd1;
              if (last_band) begin
                running <= 1'b0;
              end
            end
          end else begin
            row <= row + 5'd1;
          end
        end
      end
    end
  end

  // both follow their count a cycle late. rows end at least four cycles
  // apart and bands far more, so neither is stale when it is used.
  always_ff @(posedge clk) begin
    next_row_position <= row_position + ((row == LAST_ROW) ? NEXT_TILE_ROW : 11'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_done <= 1'b0;
    end else begin
      band_done <= issue_row & band_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bands_left <= bands;
    end else if (band_done) begin
      bands_left <= bands_left - 16'd1;
    end
  end

  // staged rows
  // both flags lag by a cycle, which is safe because rows only ever become
  // staged. the second one covers the row after a step to the next row.
  logic [10:0] available;

  assign available = rows_written - row_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_now <= 1'b0;
      staged_next <= 1'b0;
    end else begin
      staged_now <= !available[10] & (available != '0);
      staged_next <= !available[10] & (available[9:1] != '0);
    end
  end

  // descriptor words
  logic        descriptor_valid;
  logic [63:0] descriptor_word;
  logic        descriptor_pending;

  tile_fetch_descriptor u_descriptor (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue            (issue_descriptor),
    .line             (line),
    .tile             (tile),
    .buffer           (band[0]),
    .list_valid       (list_valid),
    .list_line_first  (list_line_first),
    .list_line_end    (list_line_end),
    .list_first       (list_first),
    .list_last        (list_last),
    .list_phase_x     (list_phase_x),
    .list_phase_y     (list_phase_y),
    .word_valid       (descriptor_valid),
    .word             (descriptor_word),
    .pending          (descriptor_pending),
    .segment_overflow (segment_overflow)
  );

  // row words
  logic       read_pending;
  logic [2:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue_row;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_row) begin
      read_bank <= request_bank;
    end
  end

  // outgoing word, from the descriptor builder or a bank
  logic        outgoing_valid;
  logic [1:0]  outgoing_kind;
  logic [63:0] outgoing_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outgoing_valid <= 1'b0;
    end else begin
      outgoing_valid <= descriptor_valid | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      outgoing_kind <= KIND_DESCRIPTOR;
      outgoing_data <= descriptor_word;
    end else if (read_pending) begin
      outgoing_kind <= KIND_ROW;
      outgoing_data <= bank_data[read_bank];
    end
  end

  // link port
  // the port registers drive nothing else, so that they are placed at the
  // pins. sending is a twin of link_valid for the idle test.
  logic sending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      sending <= 1'b0;
    end else begin
      link_valid <= outgoing_valid;
      sending <= outgoing_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (outgoing_valid) begin
      link_kind <= outgoing_kind;
      link_data <= outgoing_data;
    end
  end

  // the walker sees the band a cycle late, which only delays a rebuild
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_low <= '0;
    end else if (frame_start) begin
      band_low <= '0;
    end else begin
      band_low <= band;
    end
  end

  assign idle = !running & !descriptor_pending & !read_pending & !outgoing_valid & !sending;

endmodule

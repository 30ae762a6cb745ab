module tile_fetch_descriptor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue,
  input  logic [5:0]          line,
  input  logic [4:0]          tile,
  input  logic                buffer,
  input  logic [31:0]         list_valid,
  input  logic [31:0][5:0]    list_line_first,
  input  logic [31:0][5:0]    list_line_end,
  input  logic [31:0][11:0]   list_first,
  input  logic [31:0][11:0]   list_last,
  input  logic [31:0][2:0]    list_phase_x,
  input  logic [31:0][2:0]    list_phase_y,
  output logic                word_valid,
  output logic [63:0]         word,
  output logic                pending,
  output logic                segment_overflow
);

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int c = 0; c < 16; c++) begin
      if (onehot[c]) begin
        index = index | 4'(c);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] below(input logic [15:0] bits);
    logic [15:0] seen;
    seen[0] = 1'b0;
    for (int c = 1; c < 16; c++) begin
      seen[c] = seen[c - 1] | bits[c - 1];
    end
    return seen;
  endfunction

  // segment field for one copy, clipped to the tile
  function automatic logic [20:0] segment(input logic present, input logic [4:0] tile_index,
                                          input logic [11:0] first, input logic [11:0] last,
                                          input logic [2:0] phase_x, input logic [2:0] phase_y);
    logic [6:0] first_pixel;
    logic [6:0] last_pixel;
    first_pixel = (first[11:7] == tile_index) ? first[6:0] : 7'd0;
    last_pixel = (last[11:7] == tile_index) ? last[6:0] : 7'd127;
    return present ? {1'b1, phase_y, phase_x, last_pixel, first_pixel} : 21'd0;
  endfunction

  // copies covering the line in the tile
  logic        cover_valid;
  logic [15:0] covered;
  logic [4:0]  cover_tile;
  logic        cover_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
    end else begin
      cover_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int c = 0; c < 16; c++) begin
        covered[c] <= list_valid[{buffer, 4'(c)}]
                  & (list_line_first[{buffer, 4'(c)}] <= line)
                  & (line < list_line_end[{buffer, 4'(c)}])
                  & (list_first[{buffer, 4'(c)}][11:7] <= tile)
                  & (tile <= list_last[{buffer, 4'(c)}][11:7]);
      end
      cover_tile <= tile;
      cover_buffer <= buffer;
    end
  end

  // first copy
  logic        first_valid;
  logic        first_present;
  logic [3:0]  first_index;
  logic [15:0] rest;
  logic [4:0]  first_tile;
  logic        first_buffer;
  logic [15:0] cover_below;

  assign cover_below = below(covered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= cover_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cover_valid) begin
      first_present <= |covered;
      first_index <= encode(covered & ~cover_below);
      rest <= covered & cover_below;
      first_tile <= cover_tile;
      first_buffer <= cover_buffer;
    end
  end

  // second copy, segment A
  logic        second_valid;
  logic        second_present;
  logic [3:0]  second_index;
  logic [20:0] segment_a;
  logic [4:0]  second_tile;
  logic        second_buffer;
  logic [15:0] rest_below;
  logic [4:0]  entry_a;

  assign rest_below = below(rest);
  assign entry_a = {first_buffer, first_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      segment_overflow <= 1'b0;
    end else begin
      second_valid <= first_valid;
      segment_overflow <= first_valid & |(rest & rest_below);
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_present <= |rest;
      second_index <= encode(rest & ~rest_below);
      segment_a <= segment(first_present, first_tile, list_first[entry_a], list_last[entry_a],
                           list_phase_x[entry_a], list_phase_y[entry_a]);
      second_tile <= first_tile;
      second_buffer <= first_buffer;
    end
  end

  // segment B and the word
  logic [4:0] entry_b;

  assign entry_b = {second_buffer, second_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      word <= {22'd0,
               segment(second_present, second_tile, list_first[entry_b], list_last[entry_b],
                       list_phase_x[entry_b], list_phase_y[entry_b]),
               segment_a};
    end
  end

  assign pending = cover_valid | first_valid | second_valid | word_valid;

endmodule

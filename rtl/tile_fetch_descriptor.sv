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

  // each position ORs its own mask of the bits below it. a running OR would
  // be smaller, but synthesis keeps it as a chain of 15 gates.
  function automatic logic [15:0] below(input logic [15:0] bits);
    logic [15:0] seen;
    for (int c = 0; c < 16; c++) begin
      seen[c] = |(bits & 16'((17'd1 << c) - 17'd1));
    end
    return seen;
  endfunction

  // one copy of the list, marked in a one-hot mask
  function automatic logic [29:0] pick(input logic [31:0] mask, input logic [31:0][29:0] entries);
    logic [29:0] fields;
    logic [31:0] column;
    for (int i = 0; i < 30; i++) begin
      for (int e = 0; e < 32; e++) begin
        column[e] = entries[e][i];
      end
      fields[i] = |(mask & column);
    end
    return fields;
  endfunction

  // segment field for one copy, clipped to the tile
  function automatic logic [20:0] segment(input logic present, input logic [4:0] tile_index,
                                          input logic [29:0] fields);
    logic [11:0] first;
    logic [11:0] last;
    logic [6:0]  first_pixel;
    logic [6:0]  last_pixel;
    first = fields[11:0];
    last = fields[23:12];
    first_pixel = (first[11:7] == tile_index) ? first[6:0] : 7'd0;
    last_pixel = (last[11:7] == tile_index) ? last[6:0] : 7'd127;
    return present ? {1'b1, fields[29:24], last_pixel, first_pixel} : 21'd0;
  endfunction

  logic [31:0][29:0] entries;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    assign entries[e] = {list_phase_y[e], list_phase_x[e], list_last[e], list_first[e]};
  end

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
  logic [15:0] first_mask;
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
      first_mask <= covered & ~cover_below;
      rest <= covered & cover_below;
      first_tile <= cover_tile;
      first_buffer <= cover_buffer;
    end
  end

  // second copy, segment A
  logic        second_valid;
  logic        second_present;
  logic [15:0] second_mask;
  logic [20:0] segment_a;
  logic [4:0]  second_tile;
  logic        second_buffer;
  logic [15:0] rest_below;
  logic [31:0] entry_a;

  assign rest_below = below(rest);
  assign entry_a = first_buffer ? {first_mask, 16'd0} : {16'd0, first_mask};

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
      second_mask <= rest & ~rest_below;
      segment_a <= segment(first_present, first_tile, pick(entry_a, entries));
      second_tile <= first_tile;
      second_buffer <= first_buffer;
    end
  end

  // segment B and the word, registered by the lane
  logic [31:0] entry_b;

  assign entry_b = second_buffer ? {second_mask, 16'd0} : {16'd0, second_mask};
  assign word_valid = second_valid;
  assign word = {22'd0, segment(second_present, second_tile, pick(entry_b, entries)), segment_a};

  assign pending = cover_valid | first_valid | second_valid;

endmodule

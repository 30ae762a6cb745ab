package grs_pkg;

  // one value serves the top and both hardened partitions
  localparam int DEFAULT_LINE_UNITS = 8;

  // line geometry
  localparam int LINE_PIXELS = 4096;
  localparam int TILES = 32;
  localparam int TILE_PIXELS = 128;
  localparam int TILE_WORDS = 4;
  localparam int RESIDUAL_BITS = 12;
  localparam int FLOW_LOOKAHEAD = 8;
  localparam int DRAIN_STEPS = 5;
  localparam int MAX_ACTIVE_COPIES = 16;

  // link word kinds
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_ROW = 2'd1;

  function automatic int band_rows(input int units);
    return 8 * units + 1;
  endfunction

  function automatic int lane_rows(input int units);
    return 2 * units + 1;
  endfunction

  function automatic int band_steps(input int units);
    return LINE_PIXELS + 8 * units + 4;
  endfunction

  function automatic int start_step(input int units, input int lane, input int unit);
    return lane * (2 * units + 2) + 2 * unit;
  endfunction

  function automatic int lane_slots(input int units);
    int slots;
    slots = 32 / (units + 1);
    if (slots > 4) begin
      slots = 4;
    end
    return slots;
  endfunction

  function automatic int tile_link_words(input int units);
    return units + TILE_WORDS * lane_rows(units);
  endfunction

  function automatic int lane_credits(input int units);
    return lane_slots(units) * tile_link_words(units);
  endfunction

endpackage

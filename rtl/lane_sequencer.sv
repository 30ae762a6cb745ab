module lane_sequencer
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 advance,
  input  logic                                 start,
  input  logic                                 tile_done,
  input  logic [lane_slots(LINE_UNITS)-1:0]    slot_full,
  input  logic [LINE_UNITS-1:0]                shift_start,
  input  logic [LINE_UNITS-1:0]                band_end,
  output logic                                 band_begin,
  output logic                                 even_read,
  output logic [6:0]                           even_address,
  output logic                                 odd_read,
  output logic [6:0]                           odd_address,
  output logic [lane_rows(LINE_UNITS)-1:0]     row_shift,
  output logic [lane_rows(LINE_UNITS)-1:0]     row_load,
  output logic [lane_rows(LINE_UNITS)-1:0]     row_prime,
  output logic                                 flow_ready
);

  localparam int ROWS = lane_rows(LINE_UNITS);
  localparam int SLOTS = lane_slots(LINE_UNITS);
  localparam int STEPS = band_steps(LINE_UNITS);
  localparam int ROW_BAND_WORDS = LINE_PIXELS / 32;

  // row 0 reads tile t three steps before pixel 128t
  localparam int READ_AHEAD = 3;
  localparam int TILE_CLAIM = TILE_PIXELS - READ_AHEAD - FLOW_LOOKAHEAD;
  localparam int BAND_CLAIM = STEPS - FLOW_LOOKAHEAD;

  function automatic int leader(input int row);
    return (row == 0) ? 0 : (row - 1) / 2;
  endfunction

  function automatic int last_user(input int row);
    return (row / 2 < LINE_UNITS) ? row / 2 : LINE_UNITS - 1;
  endfunction

  // Row 0 reads one step before rows 1 and 2, which share its leader, so that no
  // two rows of one register file read in the same step.
  function automatic int load_phase(input int row);
    int lead;
    lead = (row == 0) ? 2 : 1;
    return (2 * leader(row) - lead - 1 + 32) % 32;
  endfunction

  function automatic int stride(input int row);
    return (row % 2 == 0) ? TILE_WORDS * (LINE_UNITS + 1) : TILE_WORDS * LINE_UNITS;
  endfunction

  function automatic logic full(input logic [SLOTS-1:0] mask, input logic [1:0] slot);
    full = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      full = full | (mask[index] && slot == 2'(index));
    end
  endfunction

  // step count within the band
  logic        running;
  logic        counting;
  logic [12:0] step_count;
  logic [12:0] current_step;
  logic [12:0] next_step;
  logic        claim;

  assign counting = advance && (running || start);
  assign current_step = start ? 13'd0 : step_count;
  assign next_step = (current_step == 13'(STEPS - 1)) ? 13'd0 : current_step + 13'd1;

  // a tile is claimed when the lookahead first reaches a read from it
  logic tile_claim;
  logic band_claim;

  assign tile_claim = current_step[6:0] == 7'(TILE_CLAIM) && current_step < 13'((TILES - 1) * TILE_PIXELS);
  assign band_claim = current_step == 13'(BAND_CLAIM);
  assign claim = counting && (tile_claim || band_claim);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_count <= 13'd0;
      band_begin <= 1'b0;
    end else begin
      if (counting) begin
        running <= 1'b1;
        step_count <= next_step;
        band_begin <= next_step == 13'd0;
      end
    end
  end

  // Tiles received less tiles claimed, plus one. It starts at 0 because tile 0 of the
  // first band counts as claimed while the lane waits for its first flow_start.
  logic [3:0] available;
  logic [3:0] available_next;

  assign available_next = available + {3'd0, tile_done} - {3'd0, claim};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 4'd0;
      flow_ready <= 1'b0;
    end else begin
      available <= available_next;
      flow_ready <= available_next != 4'd0;
    end
  end

  // row read pointers
  logic [6:0] row_word [ROWS];
  logic [1:0] row_slot [ROWS];
  logic [6:0] row_address [ROWS];
  logic [ROWS-1:0] row_busy;
  logic [ROWS-1:0] row_shifting;
  logic [ROWS-1:0] row_match;
  logic [ROWS-1:0] row_ready;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_address[row] = 7'(row_slot[row] * stride(row) + TILE_WORDS * (row / 2)) + {5'd0, row_word[row][1:0]};
      row_match[row] = next_step[4:0] == 5'(load_phase(row)) && row_shifting[row] && row_word[row] != 7'd0;
      row_ready[row] = row_word[row] == 7'd0 && !row_busy[row] && full(slot_full, row_slot[row]);
    end
  end

  // read plan for the next step
  logic            plan_even;
  logic            plan_odd;
  logic [ROWS-1:0] plan_row;
  logic [6:0]      plan_even_address;
  logic [6:0]      plan_odd_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_even <= 1'b0;
      plan_odd <= 1'b0;
      plan_row <= '0;
    end else if (advance) begin
      plan_even <= 1'b0;
      plan_odd <= 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        if (row_match[row]) begin
          if (row % 2 == 0) begin
            plan_even <= 1'b1;
          end else begin
            plan_odd <= 1'b1;
          end
        end
      end
      plan_row <= row_match;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      plan_even_address <= 7'd0;
      plan_odd_address <= 7'd0;
      for (int row = 0; row < ROWS; row++) begin
        if (row_match[row]) begin
          if (row % 2 == 0) begin
            plan_even_address <= row_address[row];
          end else begin
            plan_odd_address <= row_address[row];
          end
        end
      end
    end
  end

  // reads, the plan first and the first word of a band when the port is free
  logic            even_regular;
  logic            odd_regular;
  logic            even_found;
  logic            odd_found;
  logic [ROWS-1:0] even_pick;
  logic [ROWS-1:0] odd_pick;
  logic [6:0]      even_prime_address;
  logic [6:0]      odd_prime_address;
  logic [ROWS-1:0] prime_now;
  logic [ROWS-1:0] load_now;

  assign even_regular = advance && !start && plan_even;
  assign odd_regular = advance && !start && plan_odd;

  always_comb begin
    even_found = 1'b0;
    odd_found = 1'b0;
    even_pick = '0;
    odd_pick = '0;
    even_prime_address = 7'd0;
    odd_prime_address = 7'd0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (row_ready[row]) begin
        if (row % 2 == 0) begin
          even_found = 1'b1;
          even_pick = '0;
          even_pick[row] = 1'b1;
          even_prime_address = row_address[row];
        end else begin
          odd_found = 1'b1;
          odd_pick = '0;
          odd_pick[row] = 1'b1;
          odd_prime_address = row_address[row];
        end
      end
    end
  end

  always_comb begin
    prime_now = '0;
    if (!even_regular) begin
      prime_now = prime_now | even_pick;
    end
    if (!odd_regular) begin
      prime_now = prime_now | odd_pick;
    end
    load_now = (advance && !start) ? plan_row : '0;
  end

  assign even_read = even_regular || even_found;
  assign even_address = even_regular ? plan_even_address : even_prime_address;
  assign odd_read = odd_regular || odd_found;
  assign odd_address = odd_regular ? plan_odd_address : odd_prime_address;

  // row state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_busy <= '0;
      row_shifting <= '0;
      for (int row = 0; row < ROWS; row++) begin
        row_word[row] <= 7'd0;
        row_slot[row] <= 2'd0;
      end
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (prime_now[row]) begin
          row_word[row] <= 7'd1;
        end else if (load_now[row]) begin
          row_word[row] <= row_word[row] + 7'd1;
          if (row_word[row][1:0] == 2'd3) begin
            row_slot[row] <= (row_slot[row] == 2'(SLOTS - 1)) ? 2'd0 : row_slot[row] + 2'd1;
          end
        end
        if (load_now[row] && row_word[row] == 7'(ROW_BAND_WORDS - 1)) begin
          row_busy[row] <= 1'b1;
        end else if (band_end[last_user(row)]) begin
          row_busy[row] <= 1'b0;
        end
        if (advance && start) begin
          row_shifting[row] <= 1'b0;
        end else if (shift_start[leader(row)]) begin
          row_shifting[row] <= 1'b1;
        end else if (band_end[last_user(row)]) begin
          row_shifting[row] <= 1'b0;
        end
      end
    end
  end

  // row controls for the step, or for the cycle after a first-word read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_shift <= '0;
      row_load <= '0;
      row_prime <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        row_shift[row] <= advance && !start && (row_shifting[row] || shift_start[leader(row)]);
      end
      row_load <= load_now;
      row_prime <= prime_now;
    end
  end

endmodule

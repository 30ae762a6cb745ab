module lane_credit_harness
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] link_data,
  input logic        link_valid,
  input logic        flow_advance,
  input logic        flow_start,
  input logic [11:0] err_in_data,
  input logic        err_in_valid
);

  localparam int WORDS = tile_link_words(LINE_UNITS);
  localparam int CREDITS = lane_credits(LINE_UNITS);
  localparam int SLOTS = lane_slots(LINE_UNITS);
  localparam int STEPS = band_steps(LINE_UNITS);

  // step counts after claims and frees
  localparam int READ_AHEAD = 3;
  localparam int FIRST_CLAIM = TILE_PIXELS - READ_AHEAD - FLOW_LOOKAHEAD + 1;
  localparam int BAND_CLAIM = STEPS - FLOW_LOOKAHEAD + 1;
  localparam int FIRST_FREE = TILE_PIXELS - 1 + 2 * (LINE_UNITS - 1) + 1;
  localparam int DRAIN_FIRST = STEPS - 3 * (2 * LINE_UNITS + 2) - 1;

  logic [1:0] link_kind;
  logic       link_credit;
  logic       flow_ready;

  grs_lane #(
    .LINE_UNITS (LINE_UNITS)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_kind     (link_kind),
    .link_credit   (link_credit),
    .flow_advance  (flow_advance),
    .flow_start    (flow_start),
    .flow_ready    (flow_ready),
    .pix_data      (),
    .err_in_data   (err_in_data),
    .err_in_valid  (err_in_valid),
    .err_out_data  (),
    .err_out_valid ()
  );

  // lane registers
  logic                  lane_reset_n;
  logic                  port_advance;
  logic                  port_start;
  logic                  port_link_valid;
  logic [1:0]            port_link_kind;
  logic                  tile_free;
  logic [SLOTS-1:0]      slot_full;
  logic [1:0]            head_slot;
  logic [1:0]            write_slot;
  logic [15:0]           credits_due;
  logic [15:0]           descriptor_index;
  logic [15:0]           row_word;
  logic                  running;
  logic                  band_begin;
  logic [12:0]           steps;
  logic [3:0]            available;
  logic [LINE_UNITS-1:0] unit_active;
  logic [LINE_UNITS-1:0] unit_start_next;
  logic [11:0]           unit_position [LINE_UNITS];

  assign lane_reset_n = u_lane.reset_n;
  assign port_advance = u_lane.port_advance;
  assign port_start = u_lane.port_start;
  assign port_link_valid = u_lane.port_link_valid;
  assign port_link_kind = u_lane.port_link_kind;
  assign tile_free = u_lane.tile_free;
  assign slot_full = u_lane.u_ingress.slot_full;
  assign head_slot = u_lane.u_ingress.head_slot;
  assign write_slot = u_lane.u_ingress.write_slot;
  assign credits_due = 16'(u_lane.u_ingress.credits_due);
  assign descriptor_index = 16'(u_lane.u_ingress.descriptor_index);
  assign row_word = 16'(u_lane.u_ingress.row_word);
  assign running = u_lane.u_sequencer.running;
  assign band_begin = u_lane.u_sequencer.band_begin;
  assign steps = u_lane.u_sequencer.step_count;
  assign available = u_lane.u_sequencer.available;

  for (genvar unit = 0; unit < LINE_UNITS; unit++) begin : g_unit
    assign unit_active[unit] = u_lane.g_unit[unit].u_unit.active;
    assign unit_start_next[unit] = u_lane.g_unit[unit].u_unit.start_next;
    assign unit_position[unit] = u_lane.g_unit[unit].u_unit.position;
  end

  // claims and frees before a count
  function automatic logic [15:0] claims(input logic [12:0] count);
    logic [15:0] tiles;
    tiles = 16'd0;
    if (count >= 13'(FIRST_CLAIM)) begin
      tiles = 16'((count - 13'(FIRST_CLAIM)) >> 7) + 16'd1;
      if (tiles > 16'(TILES - 1)) begin
        tiles = 16'(TILES - 1);
      end
    end
    if (count >= 13'(BAND_CLAIM)) begin
      tiles = tiles + 16'd1;
    end
    return tiles;
  endfunction

  function automatic logic [15:0] frees(input logic [12:0] count);
    logic [15:0] tiles;
    tiles = 16'd0;
    if (count >= 13'(FIRST_FREE)) begin
      tiles = 16'((count - 13'(FIRST_FREE)) >> 7) + 16'd1;
      if (tiles > 16'(TILES)) begin
        tiles = 16'(TILES);
      end
    end
    return tiles;
  endfunction

  function automatic logic [15:0] since_claim(input logic [12:0] count);
    logic [15:0] tile;
    if (count >= 13'(BAND_CLAIM)) begin
      return 16'(count - 13'(BAND_CLAIM));
    end
    if (count >= 13'(FIRST_CLAIM)) begin
      tile = 16'((count - 13'(FIRST_CLAIM)) >> 7);
      if (tile > 16'(TILES - 2)) begin
        tile = 16'(TILES - 2);
      end
      return 16'(count) - (tile << 7) - 16'(FIRST_CLAIM);
    end
    return 16'(count) + 16'(STEPS - BAND_CLAIM);
  endfunction

  function automatic logic [15:0] since_free(input logic [12:0] count);
    logic [15:0] tile;
    if (count >= 13'(FIRST_FREE)) begin
      tile = 16'((count - 13'(FIRST_FREE)) >> 7);
      if (tile > 16'(TILES - 1)) begin
        tile = 16'(TILES - 1);
      end
      return 16'(count) - (tile << 7) - 16'(FIRST_FREE);
    end
    return 16'(count) + 16'(STEPS - (TILES - 1) * TILE_PIXELS - FIRST_FREE);
  endfunction

  // tile fetch model
  logic [8:0]  outstanding;
  logic [15:0] word;
  logic [15:0] consumed;
  logic [2:0]  ready_history;

  assign link_kind = (word < 16'(LINE_UNITS)) ? KIND_DESCRIPTOR : KIND_ROW;

  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      outstanding <= '0;
      word <= '0;
    end else begin
      outstanding <= outstanding + 9'(link_valid) - 9'(link_credit);
      if (link_valid) begin
        word <= (word == 16'(WORDS - 1)) ? 16'd0 : word + 16'd1;
      end
    end
  end

  always_comb begin
    if (link_valid) begin
      assume (outstanding < 9'(CREDITS));
    end
  end

  // The top: a step leaves the flow controller three cycles after it saw the
  // lane ready, except in the drain, and a frame starts at a band boundary.
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[1:0], flow_ready};
    end
  end

  always_comb begin
    if (flow_start) begin
      assume (flow_advance);
    end
    if (flow_advance) begin
      assume (ready_history[2] || steps >= 13'(DRAIN_FIRST) || steps <= 13'(DRAIN_STEPS - 1));
    end
    if (port_start) begin
      assume (!running || steps <= 13'(DRAIN_STEPS));
    end
  end

  // held and partial tiles
  logic [15:0] held;
  logic [15:0] partial;
  logic [15:0] pending;
  logic        reset_seen = 1'b0;

  always_comb begin
    held = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      held = held + 16'(slot_full[slot]);
    end
  end

  assign partial = word + ((word == 16'd0 && port_link_valid) ? 16'(WORDS) : 16'd0);
  assign consumed = !port_link_valid ? word : (word == 16'd0) ? 16'(WORDS - 1) : word - 16'd1;
  assign pending = 16'(port_advance) + 16'(ready_history[0]) + 16'(ready_history[1]) + 16'(ready_history[2]);

  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && lane_reset_n) begin
      // credits returned never exceed words received
      if (link_credit) begin
        assert (outstanding != '0);
      end

      // word accounting
      assert (outstanding <= 9'(CREDITS));
      assert (word < 16'(WORDS));
      assert (16'(outstanding) == 16'(WORDS) * held + partial + credits_due + 16'(link_credit));
      assert (descriptor_index == ((consumed < 16'(LINE_UNITS)) ? consumed : 16'd0));
      assert (row_word == ((consumed < 16'(LINE_UNITS)) ? 16'd0 : consumed - 16'(LINE_UNITS)));
      if (port_link_valid) begin
        assert (port_link_kind == ((consumed < 16'(LINE_UNITS)) ? KIND_DESCRIPTOR : KIND_ROW));
      end
      assert (credits_due == '0 || credits_due + since_free(steps) <= 16'(WORDS));

      // slot ring
      assert (3'(head_slot) < 3'(SLOTS));
      assert (16'(write_slot) == (16'(head_slot) + held) % 16'(SLOTS));
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (slot_full[slot] == ((16'(slot) + 16'(SLOTS) - 16'(head_slot)) % 16'(SLOTS) < held));
      end

      // tiles against claims
      assert (held + frees(steps) == 16'(available) + claims(steps));
      assert (flow_ready == (available != 4'd0));
      if (available == 4'd0) begin
        assert (since_claim(steps) + pending <= 16'd4
                || steps >= 13'(BAND_CLAIM)
                || steps <= 13'(DRAIN_STEPS - 1)
                || (steps == 13'(DRAIN_STEPS) && pending <= 16'd1)
                || (steps == 13'(DRAIN_STEPS + 1) && pending == 16'd0));
        if (ready_history[0]) begin
          assert (since_claim(steps) == 16'd0);
        end
        if (ready_history[1]) begin
          assert (since_claim(steps) <= 16'd1);
        end
        if (ready_history[2]) begin
          assert (since_claim(steps) <= 16'd2);
        end
      end

      // line unit positions
      if (port_start) begin
        assert (port_advance);
      end
      assert (!running || steps < 13'(STEPS));
      assert (running || steps == '0);
      assert (band_begin == (running && steps == '0));
      for (int unit = 0; unit < LINE_UNITS; unit++) begin
        assert (unit_active[unit] == (running && steps >= 13'(2 * unit + 1) && steps <= 13'(2 * unit + LINE_PIXELS - 1)));
        if (unit_active[unit]) begin
          assert (unit_position[unit] == 12'(steps - 13'(2 * unit)));
        end
        if (unit < LINE_UNITS - 1) begin
          assert (unit_start_next[unit] == (running && steps == 13'(2 * unit + 2)));
        end
      end
    end
  end

  // lane running and ready
  always_comb begin
    if (reset_seen && lane_reset_n) begin
      cover (running && flow_ready && steps > 13'd3);
    end
  end

endmodule

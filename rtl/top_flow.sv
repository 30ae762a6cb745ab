module top_flow
  import grs_pkg::*;
  import top_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [15:0] frame_bands,
  input  logic [3:0]  lane_ready,
  input  logic        beat_taken,
  output logic [3:0]  flow_advance,
  output logic [3:0]  flow_start,
  output logic        step_enable,
  output logic        step_column,
  output logic        step_column_last,
  output logic        step_residual,
  output logic        step_band_end
);

  localparam int BAND_STEPS = band_steps(LINE_UNITS);
  localparam int STEP_BITS = $clog2(BAND_STEPS);
  localparam int COLUMN_FIRST = 8 * LINE_UNITS + 9;
  localparam int COLUMN_PIXELS = 4 * LINE_UNITS;
  localparam int ROOM_PIXELS = 32 * OUTPUT_BEATS;
  localparam int ROOM_BITS = $clog2(ROOM_PIXELS + 1);
  localparam int SLOTS = pack_slots(LINE_UNITS);
  localparam int COLUMN_UNITS = column_units(LINE_UNITS);

  // lane ready port registers
  logic [3:0] lane_ready_q;

  always_ff @(posedge clk) begin
    lane_ready_q <= lane_ready;
  end

  // step position of the next step to issue
  logic                 active;
  logic                 draining;
  logic                 first_band;
  logic                 last_band;
  logic [15:0]          bands_left;
  logic [STEP_BITS-1:0] step;
  logic                 at_band_end;
  logic                 column;
  logic                 column_last;
  logic                 residual;
  logic [3:0]           lane_start;
  logic [3:0]           lane_done;
  logic                 room_ok;
  logic                 packer_ok;
  logic                 issue;
  logic                 take;

  assign issue = active && (draining || &(lane_ready_q | lane_done)) && (!column || (room_ok && packer_ok));
  assign take = issue && column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      draining <= 1'b0;
      first_band <= 1'b0;
      last_band <= 1'b0;
      step <= '0;
      at_band_end <= 1'b0;
      column <= 1'b0;
      column_last <= 1'b0;
      residual <= 1'b0;
      lane_start <= '0;
      lane_done <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      draining <= 1'b0;
      first_band <= 1'b1;
      last_band <= frame_bands == 16'd1;
      step <= '0;
      at_band_end <= 1'b0;
      column <= 1'b0;
      column_last <= 1'b0;
      residual <= 1'b1;
      lane_start <= 4'b0001;
      lane_done <= '0;
    end else if (issue) begin
      step <= at_band_end ? '0 : step + 1'b1;
      at_band_end <= step == STEP_BITS'(BAND_STEPS - 2);
      column_last <= column && step == STEP_BITS'(DRAIN_STEPS - 2);
      for (int k = 1; k < 4; k++) begin
        lane_start[k] <= first_band && step == STEP_BITS'(start_step(LINE_UNITS, k, 0) - 1);
      end
      lane_start[0] <= 1'b0;

      // a lane waits for the next band's tiles, which never come after the last band
      for (int k = 0; k < 4; k++) begin
        if (last_band && step == STEP_BITS'(start_step(LINE_UNITS, k, LINE_UNITS - 1) + LINE_PIXELS)) begin
          lane_done[k] <= 1'b1;
        end
      end

      if (step == STEP_BITS'(COLUMN_FIRST - 1)) begin
        column <= 1'b1;
      end else if (step == STEP_BITS'(DRAIN_STEPS - 1)) begin
        column <= 1'b0;
      end

      if (at_band_end) begin
        residual <= !last_band;
      end else if (step == STEP_BITS'(LINE_PIXELS - 1)) begin
        residual <= 1'b0;
      end

      if (at_band_end) begin
        first_band <= 1'b0;
        draining <= last_band;
        last_band <= bands_left == 16'd1;
      end

      if (draining && step == STEP_BITS'(DRAIN_STEPS - 1)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bands_left <= frame_bands - 16'd1;
    end else if (issue && at_band_end) begin
      bands_left <= bands_left - 16'd1;
    end
  end

  // output room in pixels
  logic [ROOM_BITS-1:0] room;
  logic [ROOM_BITS-1:0] room_returned;

  assign room_returned = beat_taken ? room + ROOM_BITS'(32) : room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= ROOM_BITS'(ROOM_PIXELS);
      room_ok <= 1'b1;
    end else begin
      room <= take ? room_returned - ROOM_BITS'(COLUMN_PIXELS) : room_returned;
      room_ok <= take ? room_returned >= ROOM_BITS'(2 * COLUMN_PIXELS) : room_returned >= ROOM_BITS'(COLUMN_PIXELS);
    end
  end

  // packer model, needed only when a column can complete two beats
  if (COLUMN_UNITS > SLOTS) begin : g_packer_model
    localparam int FILL_BITS = $clog2(SLOTS + COLUMN_UNITS);

    logic [FILL_BITS-1:0] fill;
    logic [FILL_BITS-1:0] remainder;

    // the packer sees the same column pattern five cycles later
    assign remainder = fill >= FILL_BITS'(SLOTS) ? fill - FILL_BITS'(SLOTS) : fill;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill <= '0;
        packer_ok <= 1'b1;
      end else begin
        fill <= take ? remainder + FILL_BITS'(COLUMN_UNITS) : remainder;
        packer_ok <= !take || remainder + FILL_BITS'(COLUMN_UNITS) < FILL_BITS'(2 * SLOTS);
      end
    end
  end else begin : g_no_packer_model
    assign packer_ok = 1'b1;
  end

  // step distribution, cycles 1 to 4
  logic       advance;
  logic       column_1;
  logic       column_last_1;
  logic       residual_1;
  logic       band_end_1;
  logic [3:0] lane_start_1;
  logic       step_2;
  logic       column_2;
  logic       column_last_2;
  logic       residual_2;
  logic       band_end_2;
  logic       step_3;
  logic       column_3;
  logic       column_last_3;
  logic       residual_3;
  logic       band_end_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      column_1 <= 1'b0;
      column_last_1 <= 1'b0;
      residual_1 <= 1'b0;
      band_end_1 <= 1'b0;
      lane_start_1 <= '0;
      flow_advance <= '0;
      flow_start <= '0;
      step_2 <= 1'b0;
      column_2 <= 1'b0;
      column_last_2 <= 1'b0;
      residual_2 <= 1'b0;
      band_end_2 <= 1'b0;
      step_3 <= 1'b0;
      column_3 <= 1'b0;
      column_last_3 <= 1'b0;
      residual_3 <= 1'b0;
      band_end_3 <= 1'b0;
      step_enable <= 1'b0;
      step_column <= 1'b0;
      step_column_last <= 1'b0;
      step_residual <= 1'b0;
      step_band_end <= 1'b0;
    end else begin
      advance <= issue;
      column_1 <= take;
      column_last_1 <= take && column_last;
      residual_1 <= issue && residual;
      band_end_1 <= issue && at_band_end;
      lane_start_1 <= issue ? lane_start : 4'b0000;

      flow_advance <= {4{advance}};
      flow_start <= lane_start_1;
      step_2 <= advance;
      column_2 <= column_1;
      column_last_2 <= column_last_1;
      residual_2 <= residual_1;
      band_end_2 <= band_end_1;

      step_3 <= step_2;
      column_3 <= column_2;
      column_last_3 <= column_last_2;
      residual_3 <= residual_2;
      band_end_3 <= band_end_2;

      step_enable <= step_3;
      step_column <= column_3;
      step_column_last <= column_last_3;
      step_residual <= residual_3;
      step_band_end <= band_end_3;
    end
  end

endmodule

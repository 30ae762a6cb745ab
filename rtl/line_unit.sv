module line_unit
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8,
  parameter bit FIRST = 1'b0,
  parameter bit LAST = 1'b0
) (
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       restart,
  input  logic                       start,
  output logic                       start_next,
  output logic                       shift_start,
  output logic                       band_end,
  output logic                       tile_end,
  input  logic                       descriptor_write,
  input  logic [1:0]                 descriptor_slot,
  input  logic [41:0]                descriptor_data,
  input  logic [2*DRAIN_STEPS+2:0]   top_window,
  input  logic [2*DRAIN_STEPS+2:0]   middle_window,
  input  logic [2*DRAIN_STEPS+2:0]   bottom_window,
  input  logic signed [11:0]         above,
  input  logic                       above_valid,
  output logic signed [11:0]         residual,
  output logic                       residual_valid,
  output logic [3:0]                 level_out
);

  localparam int SLOTS = lane_slots(LINE_UNITS);
  localparam int LAST_PIXEL = LINE_PIXELS - 1;
  localparam int TRAIL_STEPS = DRAIN_STEPS - 2;
  localparam int TOP_STEPS = FIRST ? DRAIN_STEPS : TRAIL_STEPS;

  // Descriptors, each slot on its own gated clock. The slots are a packed
  // array, because slots written on separate clocks cannot form one memory.
  logic [SLOTS-1:0][41:0] descriptors;

  for (genvar slot_index = 0; slot_index < SLOTS; slot_index++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_write && descriptor_slot == 2'(slot_index)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      descriptors[slot_index] <= descriptor_data;
    end
  end

  // sequencing, one cycle ahead of the step
  logic        active;
  logic [11:0] position;
  logic [1:0]  slot;
  logic        start_now;
  logic        continue_now;
  logic        take;
  logic [11:0] pixel;

  assign start_now = advance && start && (FIRST || !restart);
  assign continue_now = advance && active && !restart;
  assign take = start_now || continue_now;
  assign pixel = start_now ? 12'd0 : position;

  assign shift_start = continue_now && position == 12'(DRAIN_STEPS);
  assign band_end = continue_now && position == 12'(LAST_PIXEL);
  assign tile_end = continue_now && position[6:0] == 7'(TILE_PIXELS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
    end else if (advance) begin
      if (start_now) begin
        active <= 1'b1;
      end else if (restart || band_end) begin
        active <= 1'b0;
      end
      if (tile_end) begin
        slot <= (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      position <= pixel + 12'd1;
    end
  end

  // the unit below starts two steps after this one
  if (LAST) begin : g_last
    assign start_next = 1'b0;
  end else begin : g_chain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_next <= 1'b0;
      end else if (advance) begin
        start_next <= continue_now && position == 12'd1;
      end
    end
  end

  // segment decode
  logic [41:0] descriptor;
  logic [6:0]  place;
  logic        in_a;
  logic        in_b;
  logic        covered;

  always_comb begin
    descriptor = descriptors[0];
    for (int slot_index = 1; slot_index < SLOTS; slot_index++) begin
      if (slot == 2'(slot_index)) begin
        descriptor = descriptors[slot_index];
      end
    end
  end

  assign place = pixel[6:0];
  assign in_a = descriptor[20] && place >= descriptor[6:0] && place <= descriptor[13:7];
  assign in_b = descriptor[41] && place >= descriptor[27:21] && place <= descriptor[34:28];
  assign covered = take && (in_a || in_b);

  // The rows stand still for the first DRAIN_STEPS pixels of their leader, so the
  // unit picks those pixels out of the window instead. The top row of an inner
  // unit trails its leader by two pixels.
  logic [DRAIN_STEPS:0] lead_select;
  logic [TOP_STEPS:0]   top_select;

  always_comb begin
    for (int index = 0; index < DRAIN_STEPS; index++) begin
      lead_select[index] = covered && pixel == 12'(index);
    end
    lead_select[DRAIN_STEPS] = covered && pixel >= 12'(DRAIN_STEPS);
    for (int index = 0; index < TOP_STEPS; index++) begin
      top_select[index] = covered && pixel == 12'(index);
    end
    top_select[TOP_STEPS] = covered && pixel >= 12'(TOP_STEPS);
  end

  // gather inputs
  logic                 gather_valid;
  logic                 gather_first;
  logic                 gather_last;
  logic [2:0]           gather_phase_x;
  logic [2:0]           gather_phase_y;
  logic [DRAIN_STEPS:0] gather_lead;
  logic [TOP_STEPS:0]   gather_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (advance) begin
      gather_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      gather_first <= pixel == 12'd0;
      gather_last <= pixel == 12'(LAST_PIXEL);
      gather_phase_x <= in_a ? descriptor[16:14] : descriptor[37:35];
      gather_phase_y <= in_a ? descriptor[19:17] : descriptor[40:38];
      gather_lead <= lead_select;
      gather_top <= top_select;
    end
  end

  // step enable
  logic step;
  logic restart_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      restart_step <= 1'b0;
    end else begin
      step <= advance;
      restart_step <= restart;
    end
  end

  // gather
  function automatic logic [2:0] tap(input logic [2*DRAIN_STEPS+2:0] window,
                                     input logic [DRAIN_STEPS:0] select);
    tap = 3'd0;
    for (int index = 0; index <= DRAIN_STEPS; index++) begin
      tap = tap | (window[2*index +: 3] & {3{select[index]}});
    end
  endfunction

  function automatic logic [4:0] row_sum(input logic [2:0] bits, input logic [2:0] phase);
    logic [4:0] left;
    logic [4:0] middle;
    logic [4:0] right;
    left = bits[0] ? 5'd8 - {2'b00, phase} : 5'd0;
    middle = bits[1] ? 5'd8 : 5'd0;
    right = bits[2] ? {2'b00, phase} : 5'd0;
    return left + middle + right;
  endfunction

  logic [2:0] top_bits;
  logic [2:0] middle_bits;
  logic [2:0] bottom_bits;
  logic [4:0] top_sum;
  logic [4:0] middle_sum;
  logic [4:0] bottom_sum;

  assign top_bits = tap(top_window, (DRAIN_STEPS+1)'(gather_top));
  assign middle_bits = tap(middle_window, gather_lead);
  assign bottom_bits = tap(bottom_window, gather_lead);
  assign top_sum = row_sum(top_bits, gather_phase_x);
  assign middle_sum = row_sum(middle_bits, gather_phase_x);
  assign bottom_sum = row_sum(bottom_bits, gather_phase_x);

  // weight
  logic              weight_valid;
  logic              weight_first;
  logic              weight_last;
  logic [5:0]        weight_sum;
  logic signed [5:0] weight_difference;
  logic [2:0]        weight_phase_y;

  always_ff @(posedge clk) begin
    if (step) begin
      weight_first <= gather_first;
      weight_last <= gather_last;
      weight_sum <= {1'b0, top_sum} + {1'b0, middle_sum};
      weight_difference <= $signed({1'b0, bottom_sum}) - $signed({1'b0, top_sum});
      weight_phase_y <= gather_phase_y;
    end
  end

  logic signed [9:0]  slope;
  logic signed [10:0] total;

  assign slope = $signed({1'b0, weight_phase_y}) * weight_difference;
  assign total = $signed({2'b00, weight_sum, 3'b000}) + 11'(slope);

  // pre-sum
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;
  logic [7:0] gray;

  always_ff @(posedge clk) begin
    if (step) begin
      sum_first <= weight_first;
      sum_last <= weight_last;
      gray <= (total > 11'sd255) ? 8'd255 : total[7:0];
    end
  end

  // With gray = 16 high + low = 17 high + (low - high), the level is quotient or
  // quotient + 1, and the base holds 256 times the remainder without a division.
  logic [3:0]         high;
  logic [3:0]         low;
  logic               borrow;
  logic [3:0]         quotient_next;
  logic signed [11:0] above_hold;
  logic               above_hold_valid;
  logic signed [11:0] above_here;
  logic signed [11:0] above_left;
  logic signed [13:0] base_common;
  logic signed [13:0] keep_next;
  logic signed [13:0] lower_next;
  logic signed [13:0] check_next;

  function automatic logic signed [13:0] wide(input logic signed [11:0] value);
    return {{2{value[11]}}, value};
  endfunction

  always_ff @(posedge clk) begin
    if (step) begin
      above_hold <= above;
      above_hold_valid <= above_valid;
    end
  end

  assign high = gray[7:4];
  assign low = gray[3:0];
  assign borrow = low < high;
  assign quotient_next = high - {3'd0, borrow};

  // Inner units need no masks, because a unit holds residual 0 after a step that
  // carried no pixel. The first unit masks what the lane above sends.
  assign above_here = (above_valid || !FIRST) ? above : 12'sd0;
  assign above_left = (FIRST && (sum_first || !above_hold_valid)) ? 12'sd0 : above_hold;
  assign base_common = wide(above_here) * 14'sd5 + wide(above_left) + {2'b00, low, 8'd0} - {2'b00, high, 8'd0};

  // the three sums of the carry differ by constants, which are added here
  assign keep_next = base_common + (borrow ? 14'sd4360 : 14'sd8);
  assign lower_next = base_common + (borrow ? 14'sd8 : -14'sd4344);
  assign check_next = base_common + (borrow ? 14'sd2176 : -14'sd2176);

  // carry
  logic               carry_valid;
  logic               carry_last;
  logic [3:0]         quotient;
  logic signed [13:0] keep_base;
  logic signed [13:0] lower_base;
  logic signed [13:0] check_base;

  always_ff @(posedge clk) begin
    if (step) begin
      carry_last <= sum_last;
      quotient <= quotient_next;
      keep_base <= keep_next;
      lower_base <= lower_next;
      check_base <= check_next;
    end
  end

  // The three sums share their operands, so the loop holds one add and a select.
  // A level above 15 is never taken, so quotient 15 keeps.
  logic signed [11:0] above_right;
  logic signed [13:0] carry_terms;
  logic signed [13:0] keep;
  logic signed [13:0] lower;
  logic signed [13:0] check;
  logic               step_up;
  logic signed [11:0] keep_residual;
  logic signed [11:0] lower_residual;

  assign above_right = (FIRST && (carry_last || !above_valid)) ? 12'sd0 : above;
  assign carry_terms = wide(above_right) * 14'sd3 + wide(residual) * 14'sd7;
  assign keep = keep_base + carry_terms;
  assign lower = lower_base + carry_terms;
  assign check = check_base + carry_terms;
  assign step_up = check >= 14'sd0 && quotient != 4'd15;
  assign keep_residual = 12'(keep >>> 4);
  assign lower_residual = 12'(lower >>> 4);

  logic [3:0] level;

  always_ff @(posedge clk) begin
    if (step) begin
      residual <= !carry_valid ? 12'sd0 : step_up ? lower_residual : keep_residual;
      level <= quotient + {3'd0, step_up};
      level_out <= level;
    end
  end

  // valid flags, which a restart clears behind the new first pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      sum_valid <= 1'b0;
      carry_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else if (step) begin
      weight_valid <= gather_valid;
      sum_valid <= weight_valid && !restart_step;
      carry_valid <= sum_valid && !restart_step;
      residual_valid <= carry_valid && !restart_step;
    end
  end

endmodule

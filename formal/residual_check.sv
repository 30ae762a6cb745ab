module residual_check #(
  parameter bit FIRST = 1'b0,
`ifdef LANE_RESIDUALS
  parameter bit CHAIN = 1'b1
`else
  parameter bit CHAIN = 1'b0
`endif
) (
  input logic               clk,
  input logic               rst_n,
  input logic               advance,
  input logic               restart,
  input logic               step,
  input logic               gather_valid,
  input logic               gather_first,
  input logic               weight_valid,
  input logic               weight_first,
  input logic               sum_valid,
  input logic               carry_valid,
  input logic               residual_valid,
  input logic signed [11:0] above,
  input logic               above_valid,
  input logic signed [11:0] above_hold,
  input logic               above_hold_valid,
  input logic signed [13:0] keep_base,
  input logic signed [13:0] lower_base,
  input logic signed [13:0] check_base,
  input logic [3:0]         quotient,
  input logic               step_up,
  input logic signed [11:0] residual,
  input logic [3:0]         level
);

  logic reset_seen = 1'b0;
  logic stepped;
  logic above_in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks start after the first step, because the residual register has no
  // reset and holds 0 or a residual only once a step has written it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped <= 1'b0;
    end else if (step) begin
      stepped <= 1'b1;
    end
  end

  assign above_in_range = !stepped || !above_valid || (above >= -12'sd136 && above <= 12'sd136);

  // In a lane the residual above an inner unit comes from the unit above, so
  // there it is checked, and assumed only where the unit stands alone.
  always_comb begin
    if (!CHAIN) begin
      if (restart) begin
        assume (advance);
      end
      if (!FIRST) begin
        assume (above_valid);
      end
      assume (above_in_range);
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      if (stepped) begin
        assert (residual >= -12'sd136 && residual <= 12'sd136);
      end
      if (step && carry_valid) begin
        assert (5'(quotient) + 5'(step_up) <= 5'd15);
      end
      if (CHAIN) begin
        assert (above_in_range);
      end

      // gather and weight stages
      if (!step) begin
        assert (weight_valid == gather_valid);
        assert (!gather_valid || weight_first == gather_first);
      end
      if (weight_valid || sum_valid || carry_valid || residual_valid) begin
        assert (stepped);
      end

      // carry base
      if (sum_valid && (above_hold_valid || !FIRST)) begin
        assert (above_hold >= -12'sd136 && above_hold <= 12'sd136);
      end
      if (carry_valid) begin
        assert (keep_base >= -14'sd808 && keep_base <= 14'sd4920);
        assert (quotient != 4'd15 || keep_base <= 14'sd824);
        assert (lower_base == keep_base - 14'sd4352);
        assert (check_base == keep_base - 14'sd2184);
      end
    end
  end

  // range ends reached
  always_comb begin
    if (reset_seen && rst_n && residual_valid) begin
      cover (residual == 12'sd136);
      cover (residual == -12'sd136);
      cover (level == 4'd15);
      cover (level == 4'd0);
    end
  end

endmodule

bind line_unit residual_check #(
  .FIRST (FIRST)
) u_residual_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .advance          (advance),
  .restart          (restart),
  .step             (step),
  .gather_valid     (gather_valid),
  .gather_first     (gather_first),
  .weight_valid     (weight_valid),
  .weight_first     (weight_first),
  .sum_valid        (sum_valid),
  .carry_valid      (carry_valid),
  .residual_valid   (residual_valid),
  .above            (above),
  .above_valid      (above_valid),
  .above_hold       (above_hold),
  .above_hold_valid (above_hold_valid),
  .keep_base        (keep_base),
  .lower_base       (lower_base),
  .check_base       (check_base),
  .quotient         (quotient),
  .step_up          (step_up),
  .residual         (residual),
  .level            (level)
);

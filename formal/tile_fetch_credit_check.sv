module tile_fetch_credit_check
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] in_flight,
  input logic       link_valid,
  input logic       link_credit,
  input logic [8:0] credits,
  input logic       spent,
  input logic       returned,
  input logic       credit_q,
  input logic       credit_ok
);

  localparam int CREDITS = lane_credits(LINE_UNITS);

  logic       reset_seen = 1'b0;
  logic [8:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // words held by the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 9'(link_valid) - 9'(link_credit);
    end
  end

  // credits only for held words
  always_comb begin
    if (outstanding == '0) begin
      assume (!link_credit);
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      assert (credits <= 9'(CREDITS));
      assert (!link_valid || outstanding < 9'(CREDITS));

      // The count lags a spent credit by one cycle and a returned one by two.
      assert (11'(credits) + 11'(returned) + 11'(credit_q) + 11'(in_flight) + 11'(outstanding)
              == 11'(CREDITS) + 11'(spent));

      // early credit flag
      if (credit_ok) begin
        assert (11'(credits) + 11'(returned) >= 11'(spent) + 11'd1);
      end
    end
  end

  // credit returned and counted
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (returned);
    end
  end

endmodule

bind tile_fetch_lane tile_fetch_credit_check #(
  .LINE_UNITS (LINE_UNITS)
) u_credit_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_flight   (3'(u_descriptor.cover_valid) + 3'(u_descriptor.first_valid) + 3'(u_descriptor.second_valid)
                + 3'(read_pending) + 3'(outgoing_valid) + 3'(link_valid)),
  .link_valid  (link_valid),
  .link_credit (link_credit),
  .credits     (credits),
  .spent       (spent),
  .returned    (returned),
  .credit_q    (credit_q),
  .credit_ok   (credit_ok)
);

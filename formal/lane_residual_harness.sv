module lane_residual_harness #(
  parameter int LINE_UNITS = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] link_data,
  input logic        link_valid,
  input logic [1:0]  link_kind,
  input logic        flow_advance,
  input logic        flow_start,
  input logic [11:0] err_in_data,
  input logic        err_in_valid
);

  logic [11:0] err_out_data;
  logic        err_out_valid;
  logic        reset_seen = 1'b0;

  // residuals from the lane above
  always_comb begin
    if (err_in_valid) begin
      assume ($signed(err_in_data) >= -12'sd136 && $signed(err_in_data) <= 12'sd136);
    end
  end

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
    .link_credit   (),
    .flow_advance  (flow_advance),
    .flow_start    (flow_start),
    .flow_ready    (),
    .pix_data      (),
    .err_in_data   (err_in_data),
    .err_in_valid  (err_in_valid),
    .err_out_data  (err_out_data),
    .err_out_valid (err_out_valid)
  );

  // reset inside the lane
  always_ff @(posedge clk) begin
    if (!u_lane.reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one reset for all units
  for (genvar unit = 0; unit < LINE_UNITS; unit++) begin : g_unit
    always_comb begin
      assert (u_lane.g_unit[unit].u_unit.u_residual_check.reset_seen == reset_seen);
    end
  end

  // residuals to the lane below
  always_comb begin
    if (reset_seen && u_lane.reset_n && err_out_valid) begin
      assert ($signed(err_out_data) >= -12'sd136 && $signed(err_out_data) <= 12'sd136);
    end
  end

endmodule

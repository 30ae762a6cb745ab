module tb_stream_checker
  import tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         enable,
  input logic         src_tready,
  input logic [127:0] exp_data,
  input logic         exp_valid,
  input logic         exp_ready,
  input logic         exp_last
);

  int reset_edges;

  always @(posedge clk) begin
    if (rst_n === 1'b1)
      reset_edges <= 0;
    else if (reset_edges < 1000)
      reset_edges <= reset_edges + 1;
  end

  default clocking @(posedge clk); endclocking

  assert property (disable iff (!enable) reset_edges >= CORE_RESET_EDGES |-> !src_tready && !exp_valid)
    else $error("BENCH FAIL: src_tready or exp_valid high during core reset");

  assert property (disable iff (!enable || !rst_n) !$isunknown({src_tready, exp_valid}))
    else $error("BENCH FAIL: src_tready or exp_valid unknown");

  assert property (disable iff (!enable || !rst_n) exp_valid |-> !$isunknown({exp_data, exp_last}))
    else $error("BENCH FAIL: exposure beat unknown");

  assert property (disable iff (!enable || !rst_n) exp_valid && !exp_ready |=> exp_valid && $stable(exp_data) && $stable(exp_last))
    else $error("BENCH FAIL: exposure beat not held until taken");

endmodule

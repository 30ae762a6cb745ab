module tb_ahb_checker
  import tb_pkg::*;
(
  input logic        hclk,
  input logic        hresetn,
  input logic        enable,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);

  logic data_phase;
  logic data_read;
  logic data_table;
  logic settled;

  // bus state as the slave must see it
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_read <= 1'b0;
      data_table <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (hreadyout === 1'b1)
        settled <= 1'b1;
      if (hready === 1'b1) begin
        data_phase <= hsel && htrans[1];
        data_read <= !hwrite;
        data_table <= haddr == COPY_DATA_HI;
      end
    end
  end

  // hclk edges into a bus reset
  int reset_edges;

  always @(posedge hclk) begin
    if (hresetn === 1'b1)
      reset_edges <= 0;
    else if (reset_edges < 1000)
      reset_edges <= reset_edges + 1;
  end

  default clocking @(posedge hclk); endclocking

  assert property (disable iff (!enable) reset_edges >= BUS_RESET_EDGES |-> hreadyout && !hresp)
    else $error("BENCH FAIL: hreadyout low or hresp high during bus reset");

  default disable iff (!hresetn || !enable);

  // an access captured while the bus reset is released is held with
  // hreadyout low, so the idle rule starts with the first high hreadyout
  assert property (settled |-> !$isunknown({hreadyout, hresp}))
    else $error("BENCH FAIL: hreadyout or hresp unknown");

  assert property (settled && !data_phase |-> hreadyout && !hresp)
    else $error("BENCH FAIL: no zero wait OKAY outside a data phase");

  assert property (hresp |-> data_phase)
    else $error("BENCH FAIL: hresp high outside a data phase");

  assert property (hresp && !hreadyout |=> hresp && hreadyout)
    else $error("BENCH FAIL: ERROR response not completed in its second cycle");

  assert property (settled && hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("BENCH FAIL: ERROR response without its first cycle");

  // table entries that were never written read as unknown in a four-state run
  assert property (settled && data_phase && data_read && !data_table && hreadyout && !hresp |-> !$isunknown(hrdata))
    else $error("BENCH FAIL: hrdata unknown when a read completes");

endmodule

`timescale 1ps/1ps
module reset_x_tb;

  localparam int CLK_HALF = 340;
  localparam int HCLK_HALF = 1000;
  // the shortest legal resets, 4 hclk + 3 clk and 4 clk + 3 hclk periods
  localparam int RST_LOW = 8 * HCLK_HALF + 6 * CLK_HALF;
  localparam int HRESET_LOW = 8 * CLK_HALF + 6 * HCLK_HALF;
  localparam int CHECKED_CYCLES = 400;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [255:0] src_tdata = '0;
  logic         src_tvalid = 1'b0;
  logic         src_tlast = 1'b0;
  logic         src_tuser = 1'b0;
  logic         exp_ready = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;

  wire          src_tready;
  wire [127:0]  exp_data;
  wire          exp_valid;
  wire          exp_last;
  wire          hreadyout;
  wire          hresp;
  wire [31:0]   hrdata;
  wire [24:0]   scan_out;

  grs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_tdata  (src_tdata),
    .src_tvalid (src_tvalid),
    .src_tready (src_tready),
    .src_tlast  (src_tlast),
    .src_tuser  (src_tuser),
    .exp_data   (exp_data),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_last   (exp_last),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  // observed signals, top outputs first, then partition outputs at their ports
  localparam int SIGNALS = 30;
  string name [SIGNALS];
  logic  known [SIGNALS];
  int    unknown_cycles [SIGNALS];
  int    first_unknown [SIGNALS];

  // data buses count only while their valid is high, and the bus stays idle, so hrdata never does
  always_comb begin
    known[0] = !$isunknown(src_tready);
    known[1] = !$isunknown(exp_valid);
    known[2] = !$isunknown(exp_last);
    known[3] = exp_valid !== 1'b1 || !$isunknown(exp_data);
    known[4] = !$isunknown(hreadyout);
    known[5] = !$isunknown(hresp);
    known[6] = !$isunknown(scan_out);
    known[7] = !$isunknown(dut.u_lane_0.link_credit);
    known[8] = !$isunknown(dut.u_lane_1.link_credit);
    known[9] = !$isunknown(dut.u_lane_2.link_credit);
    known[10] = !$isunknown(dut.u_lane_3.link_credit);
    known[11] = !$isunknown(dut.u_lane_0.flow_ready);
    known[12] = !$isunknown(dut.u_lane_1.flow_ready);
    known[13] = !$isunknown(dut.u_lane_2.flow_ready);
    known[14] = !$isunknown(dut.u_lane_3.flow_ready);
    known[15] = !$isunknown(dut.u_lane_0.err_out_valid);
    known[16] = !$isunknown(dut.u_lane_1.err_out_valid);
    known[17] = !$isunknown(dut.u_lane_2.err_out_valid);
    known[18] = !$isunknown(dut.u_lane_3.err_out_valid);
    known[19] = !$isunknown(dut.u_tile_fetch.link0_valid);
    known[20] = !$isunknown(dut.u_tile_fetch.link1_valid);
    known[21] = !$isunknown(dut.u_tile_fetch.link2_valid);
    known[22] = !$isunknown(dut.u_tile_fetch.link3_valid);
    known[23] = !$isunknown(dut.u_tile_fetch.src_ready);
    known[24] = !$isunknown(dut.u_tile_fetch.sts_table_done);
    known[25] = !$isunknown(dut.u_tile_fetch.sts_busy);
    known[26] = !$isunknown(dut.u_tile_fetch.sts_copy_overflow);
    known[27] = !$isunknown(dut.u_tile_fetch.sts_segment_overflow);
    known[28] = !$isunknown(dut.u_tile_fetch.sts_source_error);
    known[29] = dut.u_tile_fetch.sts_table_done !== 1'b1 || !$isunknown(dut.u_tile_fetch.sts_table_rdata);
  end

  initial begin
    name = '{"src_tready", "exp_valid", "exp_last", "exp_data", "hreadyout", "hresp", "scan_out",
             "u_lane_0.link_credit", "u_lane_1.link_credit", "u_lane_2.link_credit",
             "u_lane_3.link_credit", "u_lane_0.flow_ready", "u_lane_1.flow_ready",
             "u_lane_2.flow_ready", "u_lane_3.flow_ready", "u_lane_0.err_out_valid",
             "u_lane_1.err_out_valid", "u_lane_2.err_out_valid", "u_lane_3.err_out_valid",
             "u_tile_fetch.link0_valid", "u_tile_fetch.link1_valid", "u_tile_fetch.link2_valid",
             "u_tile_fetch.link3_valid", "u_tile_fetch.src_ready", "u_tile_fetch.sts_table_done",
             "u_tile_fetch.sts_busy", "u_tile_fetch.sts_copy_overflow",
             "u_tile_fetch.sts_segment_overflow", "u_tile_fetch.sts_source_error",
             "u_tile_fetch.sts_table_rdata"};
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end
  end

  // resets
  initial begin
    fork
      #HRESET_LOW hresetn = 1'b1;
      #RST_LOW rst_n = 1'b1;
    join
  end

  // every clk cycle after both releases, sampled mid-cycle
  initial begin
    wait (rst_n && hresetn);
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < SIGNALS; index++) begin
        if (known[index] !== 1'b1) begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
    end
    for (int index = 0; index < SIGNALS; index++) begin
      $display("RESETX %s unknown %0d first %0d", name[index], unknown_cycles[index], first_unknown[index]);
    end
    $display("RESETX cycles %0d", CHECKED_CYCLES);
    $finish;
  end

endmodule

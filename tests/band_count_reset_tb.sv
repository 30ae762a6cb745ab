// BAND_COUNT over a reset of one domain alone, at the ports of grs_top.
//
// Runs (+test=):
//   frame_cut    a core reset in band 1 of a two-band frame: BAND_COUNT keeps
//                the one band completed until the next START
//   frame_ended  a core reset long after a frame has ended: BAND_COUNT keeps
//                the frame's count until the next START
//   bus_reset    a bus reset in band 0: BAND_COUNT follows the core's frame
//                again and counts both bands
// Each run then starts a second frame and checks that START clears the
// count and that the count follows that frame to its end.
module band_count_reset_tb;
  import tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic [255:0] src_tdata;
  logic         src_tvalid;
  logic         src_tready;
  logic         src_tlast;
  logic         src_tuser;
  logic [127:0] exp_data;
  logic         exp_valid;
  logic         exp_ready;
  logic         exp_last;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [24:0]  scan_in;
  logic [24:0]  scan_out;

  assign hready = hreadyout;

  grs_top dut (.*);

  logic checks_on;

  tb_ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .enable    (checks_on),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // clocks
  localparam realtime HCLK_START = 0.37ns;

  realtime clk_period;

  initial begin
    clk = 1'b0;
    clk_period = 0.68ns;
    if ($value$plusargs("period_ns=%f", clk_period))
      clk_period = clk_period * 1ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // verdict
  int failures;

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    if (failures >= 20)
      finish_run();
  endtask

  // watchdog
  localparam realtime DEADLINE = 60us;

  initial begin
    #(DEADLINE);
    fail("watchdog expired");
    finish_run();
  end

  // Source: the hub offers the frame's beats at full rate, with src_tuser on
  // the first beat of the frame and src_tlast on the last beat of each tile
  // row. A beat is set at a falling clk edge and moves at the next rising
  // edge if src_tready is high. The hub starts again from the first beat
  // after a core reset, since the frame has ended.
  localparam int FRAME_BANDS_RUN = 2;
  localparam int FRAME_SOURCE_BEATS = FRAME_BANDS_RUN * SOURCE_BEATS_PER_BAND;
  localparam int FRAME_EXPOSURE_BEATS = FRAME_BANDS_RUN * BEATS_PER_BAND;

  int source_sent;
  bit source_restart;

  initial begin
    src_tvalid = 1'b0;
    src_tdata = '0;
    src_tlast = 1'b0;
    src_tuser = 1'b0;
    source_sent = 0;
    source_restart = 1'b0;
    forever begin
      @(negedge clk);
      if (source_restart) begin
        source_sent = 0;
        source_restart = 1'b0;
      end
      src_tvalid = source_sent < FRAME_SOURCE_BEATS;
      src_tdata = {8{32'(source_sent) ^ 32'h5A5A_0000}};
      src_tuser = source_sent == 0;
      src_tlast = source_sent % TILE_BEATS == TILE_BEATS - 1;
      if (src_tvalid && src_tready === 1'b1)
        source_sent++;
    end
  end

  // Exposure: the hub takes every beat. exp_last must mark the last beat of
  // each band.
  int  exposure_taken;
  int  bands_seen;
  bit  exposure_restart;

  initial begin
    exp_ready = 1'b1;
    exposure_taken = 0;
    bands_seen = 0;
    exposure_restart = 1'b0;
    forever begin
      @(negedge clk);
      if (exposure_restart) begin
        exposure_taken = 0;
        bands_seen = 0;
        exposure_restart = 1'b0;
      end
      if (checks_on && exp_valid === 1'b1 && exp_ready) begin
        if (exp_last !== (exposure_taken % BEATS_PER_BAND == BEATS_PER_BAND - 1))
          fail($sformatf("exposure beat %0d has exp_last %b", exposure_taken, exp_last));
        if (exposure_taken >= FRAME_EXPOSURE_BEATS)
          fail($sformatf("exposure beat %0d beyond the frame", exposure_taken));
        if (exp_last === 1'b1)
          bands_seen++;
        exposure_taken++;
      end else if (checks_on && exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
        fail("exp_valid unknown");
      end
    end
  end

  // both streams stay quiet from the 7th clk edge of a core reset until the
  // next START
  bit streams_quiet;

  always @(negedge clk) begin
    if (checks_on && streams_quiet && exp_valid !== 1'b0)
      fail("exp_valid high after a core reset and before START");
    if (checks_on && streams_quiet && src_tready !== 1'b0)
      fail("src_tready high after a core reset and before START");
  end

  // bus master, one access at a time, called at a falling edge of hclk
  logic [31:0] bus_rdata;
  logic        bus_error;

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    bit error_seen;
    if (hclk !== 1'b0)
      fail($sformatf("access at %h started while hclk is high", address));
    bus_error = 1'b0;
    bus_rdata = 'x;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    bus_idle();
    hwdata = write ? data : $urandom;

    cycles = 0;
    error_seen = 1'b0;
    forever begin
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_seen)
          fail($sformatf("ERROR at %h without its first cycle", address));
        if (hresp !== 1'b1 && error_seen)
          fail($sformatf("ERROR at %h cut to one cycle", address));
        bus_error = error_seen;
        bus_rdata = hrdata;
        return;
      end
      if (hresp === 1'b1)
        error_seen = 1'b1;
      else if (hresp !== 1'b0)
        fail("hresp unknown");
      @(negedge hclk);
      if (++cycles > AHB_TIMEOUT) begin
        fail($sformatf("access at %h never completed", address));
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    if (bus_error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 'x);
    if (bus_error)
      fail($sformatf("read of %h got ERROR", address));
    data = bus_rdata;
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", when, address, value, expected));
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // One copy over the whole frame: x_start 0, width 4096, y_start 0,
  // height 65535.
  localparam logic [63:0] WHOLE_COPY = (64'd4096 << 12) | (64'd65535 << 41);

  task automatic configure();
    write_reg(COPY_INDEX, 0);
    write_reg(COPY_DATA_LO, WHOLE_COPY[31:0]);
    write_reg(COPY_DATA_HI, WHOLE_COPY[63:32]);
    write_reg(COPY_COUNT, 1);
    write_reg(FRAME_BANDS, FRAME_BANDS_RUN);
  endtask

  // START, then BAND_COUNT must read 0 and BUSY 1 at once
  task automatic start_frame(input string when);
    source_restart = 1'b1;
    exposure_restart = 1'b1;
    @(negedge hclk);
    streams_quiet = 1'b0;
    write_reg(CONTROL, 1);
    check_reg(BAND_COUNT, 0, $sformatf("%s, after START", when));
  endtask

  // Status words follow the core by up to about 10 hclk cycles: poll a
  // register until it reads the value, for at most the given cycles.
  localparam int STATUS_DELAY = 16;

  task automatic wait_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input int cycles, input string when);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + cycles * HCLK_PERIOD;
    forever begin
      read_reg(address, value);
      if ((value & mask) === expected)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h within %0d hclk cycles", when,
                       address, value, expected, mask, cycles));
        return;
      end
    end
  endtask

  // wait until the hub has taken a band's last beat, then STATUS_DELAY hclk
  // cycles for the status word
  task automatic wait_band(input int band, input string when);
    realtime limit;
    limit = $realtime + 2 * BEATS_PER_BAND * 4 * clk_period;
    while (bands_seen < band + 1 && $realtime < limit)
      @(negedge hclk);
    if (bands_seen < band + 1)
      fail($sformatf("%s: band %0d never ended (%0d exposure beats)", when, band, exposure_taken));
  endtask

  // the whole frame: BAND_COUNT counts each band, DONE and BUSY at the end
  task automatic run_frame(input string when);
    for (int band = 0; band < FRAME_BANDS_RUN; band++) begin
      wait_band(band, when);
      wait_reg(BAND_COUNT, 32'hFFFF, band + 1, STATUS_DELAY, $sformatf("%s, band %0d", when, band));
    end
    wait_reg(STATUS, BUSY | DONE, DONE, STATUS_DELAY, $sformatf("%s, frame end", when));
    check_reg(BAND_COUNT, FRAME_BANDS_RUN, $sformatf("%s, frame end", when));
    if (exposure_taken != FRAME_EXPOSURE_BEATS)
      fail($sformatf("%s: %0d exposure beats, expected %0d", when, exposure_taken, FRAME_EXPOSURE_BEATS));
  endtask

  // the documented minimum low time of rst_n, 4 hclk + 3 clk periods in
  // whole clk periods (15 clk cycles at 0.68 ns)
  realtime core_reset_length;
  realtime bus_reset_length;

  task automatic core_reset(input string when);
    realtime fall;
    realtime rise;
    @(negedge clk);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    streams_quiet = 1'b1;
    #(fall + core_reset_length - $realtime);
    rst_n = 1'b1;
    rise = $realtime;
    // the core is out of reset on the 8th clk edge after the rise at the
    // latest, and core ready reaches the bus side within three hclk edges
    #(8 * clk_period + 4 * HCLK_PERIOD);
    @(negedge hclk);
    $display("%s: core reset of %0.2f ns ended at %0.2f ns", when, core_reset_length, rise);
  endtask

  // BAND_COUNT and STATUS over the time in which the reset core's first
  // status words arrive, and well beyond
  localparam int HOLD_READS = 40;

  task automatic check_kept(input logic [31:0] count, input logic [31:0] flags, input string when);
    for (int read = 0; read < HOLD_READS; read++) begin
      check_reg(BAND_COUNT, count, $sformatf("%s, read %0d", when, read));
      check_reg(STATUS, flags, $sformatf("%s, read %0d", when, read));
      idle_cycles(read % 5);
    end
  endtask

  task automatic run_frame_cut();
    start_frame("first frame");
    wait_band(0, "first frame");
    wait_reg(BAND_COUNT, 32'hFFFF, 1, STATUS_DELAY, "first frame, band 0");
    check_reg(STATUS, BUSY, "first frame, band 0");
    // a third of the way into band 1
    while (exposure_taken < BEATS_PER_BAND + BEATS_PER_BAND / 3)
      @(negedge hclk);
    core_reset("band 1");
    check_kept(1, 0, "after the core reset in band 1");
    if (exposure_taken >= FRAME_EXPOSURE_BEATS)
      fail("the frame ended although the core was reset in band 1");
  endtask

  task automatic run_frame_ended();
    start_frame("first frame");
    run_frame("first frame");
    idle_cycles(200);
    check_reg(BAND_COUNT, FRAME_BANDS_RUN, "before the core reset");
    core_reset("after the frame");
    check_kept(FRAME_BANDS_RUN, DONE, "after the core reset after the frame");
    write_reg(STATUS, DONE);
  endtask

  task automatic run_bus_reset();
    start_frame("first frame");
    while (exposure_taken < BEATS_PER_BAND / 2)
      @(negedge hclk);
    hresetn = 1'b0;
    #(bus_reset_length);
    @(negedge hclk);
    hresetn = 1'b1;
    // the block leaves reset on the 4th or 5th hclk edge after the rise
    idle_cycles(6);
    run_frame("after the bus reset");
    write_reg(STATUS, DONE);
    // the bus reset cleared the configuration
    configure();
  endtask

  initial begin
    string test;
    failures = 0;
    checks_on = 1'b0;
    streams_quiet = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hwdata = '0;
    bus_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "frame_cut";
    #1ps;
    core_reset_length = $ceil((4 * HCLK_PERIOD + 3 * clk_period) / clk_period) * clk_period;
    bus_reset_length = $ceil((4 * clk_period + 3 * HCLK_PERIOD) / HCLK_PERIOD) * HCLK_PERIOD;

    // power-on reset of both domains
    #40ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge hclk);
    checks_on = 1'b1;
    #(8 * clk_period + 4 * HCLK_PERIOD);
    @(negedge hclk);
    check_reg(ID, ID_VALUE, "after reset");
    configure();

    case (test)
      "frame_cut": run_frame_cut();
      "frame_ended": run_frame_ended();
      "bus_reset": run_bus_reset();
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase

    // the next START clears the count, which then follows the new frame
    check_reg(STATUS, 0, "before the second START");
    start_frame("second frame");
    run_frame("second frame");
    check_reg(STATUS, DONE, "second frame, end");
    finish_run();
  end

endmodule

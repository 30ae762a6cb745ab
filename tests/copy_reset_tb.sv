module copy_reset_tb;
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
  localparam realtime DEADLINE = 30us;

  initial begin
    #(DEADLINE);
    fail("watchdog expired");
    finish_run();
  end

  // no frame is started, so both streams stay quiet
  always @(negedge clk) begin
    if (checks_on && exp_valid !== 1'b0)
      fail("exp_valid high with no frame");
    if (checks_on && src_tready !== 1'b0)
      fail("src_tready high with no frame");
  end

  // bus master, one access at a time, called at a falling edge of hclk
  logic [31:0] bus_rdata;
  logic        bus_error;
  int          bus_waits;
  realtime     bus_done;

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
    bus_waits = 0;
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
        bus_done = $realtime - HCLK_PERIOD / 2;
        return;
      end
      if (hresp === 1'b1)
        error_seen = 1'b1;
      else if (hresp !== 1'b0)
        fail("hresp unknown");
      else
        bus_waits++;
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

  // a COPY_DATA_HI read returns bits 63:32 and loads bits 31:0 into COPY_DATA_LO
  task automatic read_entry(input int index, output logic [63:0] entry);
    write_reg(COPY_INDEX, index);
    read_reg(COPY_DATA_HI, entry[63:32]);
    read_reg(COPY_DATA_LO, entry[31:0]);
  endtask

  task automatic check_entry(input int index, input logic [63:0] expected, input string when);
    logic [63:0] entry;
    read_entry(index, entry);
    if (entry !== expected)
      fail($sformatf("%s: entry %0d reads %h, expected %h", when, index, entry, expected));
  endtask

  // entries written from COPY_INDEX on, one after another
  task automatic fill_entries(input int first, input logic [63:0] words [3]);
    write_reg(COPY_INDEX, first);
    foreach (words[slot]) begin
      write_reg(COPY_DATA_LO, words[slot][31:0]);
      write_reg(COPY_DATA_HI, words[slot][63:32]);
    end
    check_reg(COPY_INDEX, (first + 3) % 256, "fill");
  endtask

  // the documented minimum low time of rst_n, 4 hclk + 3 clk periods in
  // whole clk periods
  realtime core_reset_length;

  task automatic set_reset_length();
    core_reset_length = $ceil((4 * HCLK_PERIOD + 3 * clk_period) / clk_period) * clk_period;
  endtask

  // Every write under test starts its address phase where the two clocks
  // stand in the same relation, so that the offsets of all trials count from
  // one point of the crossing. The clocks meet again after the least common
  // multiple of their periods (34 ns for 0.68 ns and 2 ns).
  realtime grid;

  function automatic longint common_multiple(input longint a, input longint b);
    longint x;
    longint y;
    longint t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  task automatic set_grid();
    longint clk_ps;
    longint hclk_ps;
    clk_ps = longint'(clk_period / 1ps);
    hclk_ps = longint'(HCLK_PERIOD / 1ps);
    grid = common_multiple(clk_ps, hclk_ps) * 1ps;
    if (grid > 200ns) begin
      fail($sformatf("clock periods %0d ps and %0d ps meet only every %0.1f ns", clk_ps, hclk_ps, grid));
      finish_run();
    end
  endtask

  // The shifted run moves the grid by the whole number of hclk periods that
  // puts its address phases closest to half a clk period later against clk.
  realtime grid_shift;

  task automatic set_shift();
    realtime shift;
    realtime phase;
    realtime best;
    best = clk_period;
    for (int periods = 1; periods * HCLK_PERIOD < grid; periods++) begin
      shift = periods * HCLK_PERIOD;
      phase = shift - $floor(shift / clk_period) * clk_period;
      if ((phase > clk_period / 2 ? phase - clk_period / 2 : clk_period / 2 - phase) < best) begin
        best = phase > clk_period / 2 ? phase - clk_period / 2 : clk_period / 2 - phase;
        grid_shift = shift;
      end
    end
    phase = grid_shift - $floor(grid_shift / clk_period) * clk_period;
    $display("address phases %0.0f ns into the grid, %0.2f ns later against clk", grid_shift, phase);
  endtask

  task automatic align_to_grid();
    realtime first_fall;
    realtime target;
    first_fall = HCLK_START + HCLK_PERIOD + grid_shift;
    target = first_fall + $ceil(($realtime - first_fall + HCLK_PERIOD) / grid) * grid;
    #(target - HCLK_PERIOD / 4 - $realtime);
    @(negedge hclk);
    if ($realtime - target > 1ps || target - $realtime > 1ps)
      fail($sformatf("write not aligned to the clocks' grid (%0.3f ns, expected %0.3f ns)", $realtime, target));
  endtask

  // The core is out of reset on the 8th clk edge after the rise at the
  // latest, and core ready reaches the bus side within three hclk edges.
  task automatic wait_core_ready(input realtime rise);
    realtime ready;
    ready = rise + 8 * clk_period + 4 * HCLK_PERIOD;
    if (ready > $realtime)
      #(ready - $realtime);
    @(negedge hclk);
  endtask

  // words of a trial, distinct in both halves. Bit 63 is reserved and
  // written as 0.
  function automatic logic [63:0] trial_word(input int trial, input int slot);
    return {1'b0, 3'(slot), 4'hA, 8'(trial), 16'h5EED ^ {8'(slot), 8'(trial)},
            8'(slot) ^ 8'hC3, 8'(trial), 16'h0F0F + 16'(slot)};
  endfunction

  // outcomes
  typedef enum {
    ZONE_ERROR,
    ZONE_EITHER,
    ZONE_OKAY
  } zone_t;

  localparam string ZONE_NAME [3] = '{"ERROR due", "either", "OKAY due"};

  int okay_count;
  int error_old_count;
  int error_new_count;
  int zone_count [3];

  // reference write with no reset, timed from its address phase
  realtime reference_done;
  int      reference_waits;

  task automatic reference_write();
    logic [63:0] entry;
    realtime start;
    entry = trial_word(255, 7);
    write_reg(COPY_INDEX, 128);
    write_reg(COPY_DATA_LO, entry[31:0]);
    align_to_grid();
    start = $realtime;
    access(1'b1, COPY_DATA_HI, entry[63:32]);
    if (bus_error)
      fail("reference write got ERROR");
    reference_done = bus_done - start;
    reference_waits = bus_waits;
    check_reg(COPY_INDEX, 129, "reference");
    check_entry(128, entry, "reference");
    $display("reference write: OKAY after %0d wait states, %0.2f ns from its address phase",
             reference_waits, reference_done);
  endtask

  // one trial: known words around entry index, then the new word written
  // with rst_n falling offset clk periods after the address phase
  task automatic trial(input int offset);
    int index;
    int below;
    int above;
    int next_index;
    logic [63:0] words [3];
    logic [63:0] fresh;
    logic [63:0] entry;
    realtime start;
    realtime fall;
    zone_t zone;
    bit error;
    string outcome;

    index = (255 + 37 * offset) % 256;
    below = (index + 255) % 256;
    above = (index + 1) % 256;
    next_index = above;
    foreach (words[slot])
      words[slot] = trial_word(offset, slot);
    fresh = trial_word(offset, 3);

    fill_entries(below, words);
    write_reg(COPY_INDEX, index);
    write_reg(COPY_DATA_LO, fresh[31:0]);

    // ERROR is due where the reset reaches the core logic (5 clk edges) and
    // core ready falls on the bus side (3 hclk edges) at least one hclk edge
    // before the reference write completed. OKAY is due where rst_n falls
    // after that completion.
    fall = offset * clk_period;
    if (fall >= reference_done)
      zone = ZONE_OKAY;
    else if (fall + 5 * clk_period + 4 * HCLK_PERIOD <= reference_done)
      zone = ZONE_ERROR;
    else
      zone = ZONE_EITHER;
    zone_count[zone]++;

    // the write and the core reset
    align_to_grid();
    start = $realtime;
    fork
      access(1'b1, COPY_DATA_HI, fresh[63:32]);
      begin
        #(fall);
        rst_n = 1'b0;
        #(core_reset_length);
        rst_n = 1'b1;
      end
    join
    error = bus_error;
    @(negedge hclk);

    if (zone == ZONE_ERROR && !error)
      fail($sformatf("offset %0d: OKAY although the core reset came %0.2f ns before the reference response",
                     offset, reference_done - fall));
    if (zone == ZONE_OKAY && error)
      fail($sformatf("offset %0d: ERROR although the core reset came after the reference response", offset));

    // registers on the bus side follow the response alone
    check_reg(COPY_INDEX, error ? index : next_index, $sformatf("offset %0d", offset));
    check_reg(COPY_DATA_LO, fresh[31:0], $sformatf("offset %0d", offset));

    wait_core_ready(start + fall + core_reset_length);

    read_entry(index, entry);
    if (!error) begin
      okay_count++;
      outcome = "OKAY, new word";
      if (entry !== fresh)
        fail($sformatf("offset %0d: OKAY but entry %0d reads %h, expected the new word %h", offset, index,
                       entry, fresh));
    end else if (entry === words[1]) begin
      error_old_count++;
      outcome = "ERROR, old word";
    end else if (entry === fresh) begin
      error_new_count++;
      outcome = "ERROR, new word";
    end else begin
      outcome = "ERROR, neither word";
      fail($sformatf("offset %0d: after ERROR entry %0d reads %h, neither the old %h nor the new %h", offset,
                     index, entry, words[1], fresh));
    end
    $display("offset %2d (%5.2f ns, %s): %s", offset, fall, ZONE_NAME[zone], outcome);

    // software writes the entry again after an ERROR
    if (error) begin
      write_reg(COPY_INDEX, index);
      write_reg(COPY_DATA_LO, fresh[31:0]);
      access(1'b1, COPY_DATA_HI, fresh[63:32]);
      if (bus_error)
        fail($sformatf("offset %0d: the second write of entry %0d got ERROR", offset, index));
      check_reg(COPY_INDEX, next_index, $sformatf("offset %0d, second write", offset));
      check_entry(index, fresh, $sformatf("offset %0d, second write", offset));
    end

    check_entry(below, words[0], $sformatf("offset %0d, entry below", offset));
    check_entry(above, words[2], $sformatf("offset %0d, entry above", offset));
  endtask

  initial begin
    int last_offset;
    string test;
    failures = 0;
    checks_on = 1'b0;
    okay_count = 0;
    error_old_count = 0;
    error_new_count = 0;
    foreach (zone_count[zone])
      zone_count[zone] = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    src_tvalid = 1'b0;
    src_tdata = '0;
    src_tlast = 1'b0;
    src_tuser = 1'b0;
    exp_ready = 1'b1;
    hwdata = '0;
    bus_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "table_write";
    #1ps;
    set_reset_length();
    set_grid();
    grid_shift = 0;
    if (test == "table_write_shifted")
      set_shift();
    else if (test != "table_write") begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end

    // power-on reset of both domains
    #40ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge hclk);
    checks_on = 1'b1;
    wait_core_ready($realtime);

    reference_write();

    // offsets from the address phase to six hclk cycles past the response
    last_offset = int'($ceil((reference_done + 6 * HCLK_PERIOD) / clk_period));
    for (int offset = 0; offset <= last_offset; offset++)
      trial(offset);

    $display("offsets 0 to %0d in clk periods of %0.2f ns, core reset %0.2f ns", last_offset, clk_period,
             core_reset_length);
    $display("zones: %0d ERROR due, %0d either, %0d OKAY due", zone_count[ZONE_ERROR], zone_count[ZONE_EITHER],
             zone_count[ZONE_OKAY]);
    $display("outcomes: %0d ERROR with the old word, %0d ERROR with the new word, %0d OKAY", error_old_count,
             error_new_count, okay_count);
    if (error_old_count + error_new_count + okay_count != last_offset + 1)
      fail("outcomes do not add up to the offsets run");
    if (zone_count[ZONE_ERROR] == 0 || zone_count[ZONE_OKAY] == 0)
      fail("the offsets miss the start or the end of the crossing");
    finish_run();
  end

endmodule

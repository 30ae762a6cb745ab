module grs_tb;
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

  // a netlist of grs_top has no parameter, so the default build names none
`ifdef BENCH_LINE_UNITS
  grs_top #(.LINE_UNITS(UNITS)) dut (.*);
`else
  grs_top dut (.*);
`endif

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

  tb_stream_checker u_stream_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (checks_on),
    .src_tready (src_tready),
    .exp_data   (exp_data),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_last   (exp_last)
  );

  // clocks
  realtime clk_period;
  realtime core_reset_length;
  realtime bus_reset_length;
  longint  cycle;

  initial begin
    clk = 1'b0;
    clk_period = 0.68ns;
    if ($value$plusargs("period_ns=%f", clk_period))
      clk_period = clk_period * 1ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  // the bus clock starts off the core grid so that edges of the two never meet
  initial begin
    hclk = 1'b0;
    #0.37ns;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle = cycle + 1;
  end

  // failures and the verdict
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

  // beats of the frame, due and moved
  int source_count;
  int source_sent;
  int exposure_count;
  int exposure_taken;

  realtime deadline;

  initial begin
    deadline = 100us;
    forever begin
      #100ns;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog expired after %0d of %0d source beats and %0d of %0d exposure beats",
                       source_sent, source_count, exposure_taken, exposure_count));
        finish_run();
      end
    end
  end

  // case data
  logic [31:0]  case_params [5];
  logic [63:0]  case_copies [256];
  logic [255:0] source_beats [MAX_SOURCE_BEATS];
  logic [3:0]   source_flags [MAX_SOURCE_BEATS];
  logic [127:0] expected_beats [MAX_EXPOSURE_BEATS];
  int           case_bands;
  int           case_copy_count;
  logic [31:0]  case_status;
  string        case_name;

  localparam logic [255:0] SOURCE_MARK = {8{32'hA5C3_0F1E}};
  localparam logic [127:0] EXPECTED_MARK = {4{32'hDEAD_BEEF}};
  localparam logic [63:0] COPY_MARK = 64'hFFFF_0000_FFFF_0000;

  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string root;
    string folder;
    int source_total;
    int exposure_total;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    folder = {root, "/", name, "/"};
    case_name = name;
    check_file({folder, "params.hex"});
    check_file({folder, "copies.hex"});
    check_file({folder, "source.hex"});
    check_file({folder, "source_flags.hex"});
    check_file({folder, "expected.hex"});
    foreach (case_params[i])
      case_params[i] = '1;
    $readmemh({folder, "params.hex"}, case_params);
    case_bands = int'(case_params[0]);
    case_copy_count = int'(case_params[1]);
    case_status = case_params[2];
    source_total = int'(case_params[3]);
    exposure_total = int'(case_params[4]);
    if (case_bands < 1 || case_bands > MAX_BANDS || case_copy_count > 256
        || source_total != case_bands * SOURCE_BEATS_PER_BAND
        || exposure_total != case_bands * BEATS_PER_BAND) begin
      fail($sformatf("case %s has parameters the bench cannot run", name));
      finish_run();
    end

    case_copies[255] = COPY_MARK;
    source_beats[source_total - 1] = SOURCE_MARK;
    source_flags[source_total - 1] = 4'hF;
    expected_beats[exposure_total - 1] = EXPECTED_MARK;
    $readmemh({folder, "copies.hex"}, case_copies);
    $readmemh({folder, "source.hex"}, source_beats, 0, source_total - 1);
    $readmemh({folder, "source_flags.hex"}, source_flags, 0, source_total - 1);
    $readmemh({folder, "expected.hex"}, expected_beats, 0, exposure_total - 1);
    if (case_copies[255] === COPY_MARK || source_beats[source_total - 1] === SOURCE_MARK
        || source_flags[source_total - 1] === 4'hF || expected_beats[exposure_total - 1] === EXPECTED_MARK) begin
      fail($sformatf("case %s is shorter than its parameters", name));
      finish_run();
    end
  endtask

  // source stream
  bit  source_enable;
  bit  source_window;
  bit  source_pending;
  bit  source_gaps;
  int  source_gap_left;

  task automatic source_gap();
    int position;
    int band_position;
    position = source_sent % TILE_BEATS;
    band_position = source_sent % SOURCE_BEATS_PER_BAND;
    if (band_position < 3 || band_position > SOURCE_BEATS_PER_BAND - 3) begin
      if ($urandom_range(99) < 40)
        source_gap_left = $urandom_range(40, 1);
    end else if (position == 0 || position == TILE_BEATS - 1) begin
      if ($urandom_range(99) < 30)
        source_gap_left = $urandom_range(12, 1);
    end else if ($urandom_range(999) < 30) begin
      source_gap_left = $urandom_range(6, 1);
    end else if ($urandom_range(499) == 0) begin
      source_gap_left = $urandom_range(400, 100);
    end
  endtask

  // the paced source is slow over the first and last three tiles of a band, so
  // that the lanes wait for rows and have credits to spare at a band end. It
  // holds the first beat of a band until the previous band has nearly left,
  // which starves the lanes at the band start.
  bit source_paced;

  function automatic bit source_held();
    int band;
    band = source_sent / SOURCE_BEATS_PER_BAND;
    return source_paced && band > 0 && source_sent % SOURCE_BEATS_PER_BAND == 0
           && exposure_taken < band * BEATS_PER_BAND - HOLD_BEATS;
  endfunction

  // the gap before the next beat
  task automatic source_pace();
    int tile;
    tile = source_sent % SOURCE_BEATS_PER_BAND / TILE_BEATS;
    if (tile < 3 || tile >= TILES - 3)
      source_gap_left = $urandom_range(9, 5);
    else
      source_gap_left = $urandom_range(2, 0);
  endtask

  // beats are driven and judged at the falling edge, half a cycle before the
  // design samples them. src_tready comes from a register, so its value here
  // is the one at the coming edge.
  task automatic source_step();
    if (!source_pending) begin
      if (source_gap_left > 0)
        source_gap_left--;
      else if (source_enable && source_sent < source_count && !source_held()) begin
        if (source_gaps)
          source_gap();
        if (source_gap_left == 0)
          source_pending = 1'b1;
      end
    end

    src_tvalid = source_pending;
    if (source_pending) begin
      src_tdata = source_beats[source_sent];
      src_tuser = source_flags[source_sent][1];
      src_tlast = source_flags[source_sent][0];
    end

    if (source_pending && src_tready === 1'b1) begin
      if (!source_window)
        fail($sformatf("source beat %0d taken outside a frame", source_sent));
      source_sent++;
      source_pending = 1'b0;
      if (source_paced)
        source_pace();
      if (source_sent >= source_count)
        source_window = 1'b0;
    end
  endtask

  initial begin
    src_tvalid = 1'b0;
    src_tdata = '0;
    src_tlast = 1'b0;
    src_tuser = 1'b0;
    source_count = 0;
    source_sent = 0;
    source_enable = 1'b0;
    source_window = 1'b0;
    source_pending = 1'b0;
    source_gaps = 1'b0;
    source_paced = 1'b0;
    source_gap_left = 0;
    forever begin
      @(negedge clk);
      source_step();
    end
  end

  // exposure stream
  bit     exposure_stalls;
  bit     exposure_hold;
  bit     hold_last_beat;
  int     exposure_stall_left;
  longint band_first_cycle [MAX_BANDS];

  task automatic exposure_stall();
    int position;
    position = exposure_taken % BEATS_PER_BAND;
    if (position < 6 || position > BEATS_PER_BAND - 6) begin
      if ($urandom_range(99) < 30)
        exposure_stall_left = $urandom_range(24, 1);
    end else if ($urandom_range(999) < 25) begin
      exposure_stall_left = $urandom_range(6, 1);
    end else if ($urandom_range(999) == 0) begin
      exposure_stall_left = $urandom_range(300, 60);
    end
  endtask

  // outputs are judged only once a core reset has reached the logic, because
  // the design may start from any state
  bit core_reset_acted = 1'b0;
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_reset_edges >= CORE_RESET_EDGES)
        core_reset_acted <= 1'b1;
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
  end

  task automatic exposure_step();
    bit last;
    int band;
    if (hold_last_beat && exposure_count > 0 && exposure_taken == exposure_count - 1) begin
      exposure_hold = 1'b1;
      hold_last_beat = 1'b0;
    end

    if (exposure_hold)
      exp_ready = 1'b0;
    else if (!exposure_stalls)
      exp_ready = 1'b1;
    else begin
      if (exposure_stall_left > 0)
        exposure_stall_left--;
      else
        exposure_stall();
      exp_ready = exposure_stall_left == 0;
    end

    if (!core_reset_acted)
      return;
    if (exp_valid === 1'b1 && exposure_taken >= exposure_count)
      fail("exp_valid high with no beat due");
    else if (exp_valid === 1'b1 && exp_ready) begin
      last = (exposure_taken + 1) % BEATS_PER_BAND == 0;
      if (exp_data !== expected_beats[exposure_taken] || exp_last !== last)
        fail($sformatf("%s beat %0d is %h last %b, expected %h last %b", case_name, exposure_taken,
                       exp_data, exp_last, expected_beats[exposure_taken], last));
      band = exposure_taken / BEATS_PER_BAND;
      if (exposure_taken % BEATS_PER_BAND == 0 && band < MAX_BANDS)
        band_first_cycle[band] = cycle;
      exposure_taken++;
    end
  endtask

  initial begin
    exp_ready = 1'b0;
    exposure_count = 0;
    exposure_taken = 0;
    exposure_stalls = 1'b0;
    exposure_hold = 1'b0;
    hold_last_beat = 1'b0;
    exposure_stall_left = 0;
    foreach (band_first_cycle[i])
      band_first_cycle[i] = 0;
    forever begin
      @(negedge clk);
      exposure_step();
    end
  end

  // bus master
  logic [31:0] ahb_rdata;
  logic        ahb_error;
  int          ahb_waits;
  bit          ahb_interrupted;
  event        ahb_address_taken;

  task automatic bus_cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
  endtask

  // call at a falling edge of hclk. the address phase is driven at once, so a
  // call that follows another overlaps its last data cycle, as a pipelined
  // master would, and the call returns before the edge that ends the data
  // phase. the transfer runs in its own process, which keeps the build small
  // where tasks are inlined at every call.
  bit          request_pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [1:0]  request_trans;
  bit          request_select;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ,
                            input bit select = 1'b1);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_select = select;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  task automatic ahb_transfer();
    int cycles;
    bit error_seen;
    ahb_interrupted = 1'b0;
    ahb_error = 1'b0;
    ahb_waits = 0;
    ahb_rdata = 'x;
    hsel = request_select;
    htrans = request_trans;
    haddr = request_address;
    hwrite = request_write;
    hsize = request_size;

    cycles = 0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      if (++cycles > AHB_TIMEOUT) begin
        fail($sformatf("address phase at %h never taken", request_address));
        bus_idle();
        return;
      end
    end
    @(negedge hclk);
    -> ahb_address_taken;
    bus_idle();
    hwdata = request_write ? request_data : $urandom;

    error_seen = 1'b0;
    forever begin
      if (hresetn !== 1'b1) begin
        ahb_interrupted = 1'b1;
        return;
      end
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_seen)
          fail($sformatf("ERROR at %h without its first cycle", request_address));
        if (hresp !== 1'b1 && error_seen)
          fail($sformatf("ERROR at %h cut to one cycle", request_address));
        ahb_error = error_seen;
        ahb_rdata = hrdata;
        return;
      end
      if (hresp === 1'b1) begin
        if (error_seen)
          fail($sformatf("ERROR at %h held low for two cycles", request_address));
        error_seen = 1'b1;
      end else if (hresp === 1'b0) begin
        if (error_seen)
          fail($sformatf("wait state inside the ERROR at %h", request_address));
        ahb_waits++;
      end else begin
        fail("hresp unknown");
      end
      @(negedge hclk);
      if (++cycles > AHB_TIMEOUT) begin
        fail($sformatf("access at %h never completed", request_address));
        return;
      end
    end
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      ahb_transfer();
      request_pending = 1'b0;
    end
  end

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    ahb_access(1'b1, address, data);
    if (ahb_error)
      fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 'x);
    if (ahb_error)
      fail($sformatf("read of %h got ERROR", address));
    data = ahb_rdata;
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic serve_expect_okay(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int min_waits, input int max_waits);
    ahb_access(write, address, data);
    if (ahb_error)
      fail($sformatf("%s %h got ERROR", write ? "write to" : "read of", address));
    else if (ahb_waits < min_waits || ahb_waits > max_waits)
      fail($sformatf("%s %h took %0d wait states, expected %0d to %0d", write ? "write to" : "read of",
                     address, ahb_waits, min_waits, max_waits));
  endtask

  // readable registers but COPY_DATA_HI, whose read is a table access
  localparam int SNAPSHOT_SIZE = 8;
  localparam logic [11:0] SNAPSHOT_ADDRESS [SNAPSHOT_SIZE] = '{ID, CONTROL, STATUS, FRAME_BANDS, COPY_COUNT,
                                                                COPY_INDEX, COPY_DATA_LO, BAND_COUNT};

  task automatic snapshot(output logic [31:0] values [SNAPSHOT_SIZE]);
    for (int i = 0; i < SNAPSHOT_SIZE; i++)
      read_reg(SNAPSHOT_ADDRESS[i], values[i]);
  endtask

  // STATUS and BAND_COUNT follow the core while a frame runs and can be left
  // out of the comparison
  task automatic serve_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int min_waits, input int max_waits,
                              input bit core_moving = 1'b0);
    logic [31:0] earlier [SNAPSHOT_SIZE];
    logic [31:0] later [SNAPSHOT_SIZE];
    string access;
    access = $sformatf("%s %h (hsize %0d, data %h)", write ? "write to" : "read of", address, size, data);
    snapshot(earlier);
    ahb_access(write, address, data, size);
    if (!ahb_error)
      fail($sformatf("%s got OKAY, expected ERROR", access));
    else if (ahb_waits < min_waits || ahb_waits > max_waits)
      fail($sformatf("%s took %0d wait states before ERROR, expected %0d to %0d", access, ahb_waits,
                     min_waits, max_waits));
    snapshot(later);
    for (int i = 0; i < SNAPSHOT_SIZE; i++) begin
      if (core_moving && (SNAPSHOT_ADDRESS[i] == STATUS || SNAPSHOT_ADDRESS[i] == BAND_COUNT))
        continue;
      if (later[i] !== earlier[i])
        fail($sformatf("%s changed register %h from %h to %h", access, SNAPSHOT_ADDRESS[i], earlier[i], later[i]));
    end
  endtask

  // copy table
  task automatic serve_write_entry(input int index, input logic [63:0] entry);
    write_reg(COPY_INDEX, index);
    write_reg(COPY_DATA_LO, entry[31:0]);
    write_reg(COPY_DATA_HI, entry[63:32]);
  endtask

  task automatic serve_check_entry(input int index, input logic [63:0] entry);
    logic [31:0] high;
    logic [31:0] low;
    write_reg(COPY_INDEX, index);
    write_reg(COPY_DATA_LO, ~entry[31:0]);
    read_reg(COPY_DATA_HI, high);
    read_reg(COPY_DATA_LO, low);
    if ({high, low} !== entry)
      fail($sformatf("copy entry %0d reads %h, expected %h", index, {high, low}, entry));
    check_reg(COPY_INDEX, index);
  endtask

  // frames
  task automatic serve_program_case();
    write_reg(FRAME_BANDS, case_bands);
    write_reg(COPY_COUNT, case_copy_count);
    write_reg(COPY_INDEX, 0);
    for (int i = 0; i < case_copy_count; i++) begin
      write_reg(COPY_DATA_LO, case_copies[i][31:0]);
      write_reg(COPY_DATA_HI, case_copies[i][63:32]);
    end
    check_reg(FRAME_BANDS, case_bands);
    check_reg(COPY_COUNT, case_copy_count);
    check_reg(COPY_INDEX, case_copy_count % 256);
  endtask

  task automatic arm_streams();
    source_count = case_bands * SOURCE_BEATS_PER_BAND;
    source_sent = 0;
    source_pending = 1'b0;
    source_gap_left = 0;
    source_enable = 1'b1;
    exposure_count = case_bands * BEATS_PER_BAND;
    exposure_taken = 0;
    foreach (band_first_cycle[i])
      band_first_cycle[i] = 0;
  endtask

  // beats are offered before START and must wait for it
  task automatic serve_start_frame();
    logic [31:0] status;
    arm_streams();
    bus_cycles(8);
    source_window = 1'b1;
    write_reg(CONTROL, 32'h1);
    read_reg(STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS after START is %h, BUSY low", status));
    check_reg(BAND_COUNT, 0);
  endtask

  // BUSY is read some cycles after the core dropped it, so a low BUSY means
  // that every beat must already be counted here
  task automatic serve_finish_frame();
    logic [31:0] status;
    logic [31:0] bands;
    int last_bands;
    last_bands = 0;
    forever begin
      bus_cycles(100);
      read_reg(STATUS, status);
      read_reg(BAND_COUNT, bands);
      if (bands > exposure_taken / BEATS_PER_BAND)
        fail($sformatf("BAND_COUNT %0d ahead of the %0d beats taken", bands, exposure_taken));
      if (int'(bands) < last_bands)
        fail($sformatf("BAND_COUNT fell from %0d to %0d", last_bands, bands));
      last_bands = bands;
      if (status[0] === 1'b0)
        break;
    end
    if (exposure_taken != exposure_count)
      fail($sformatf("BUSY low after %0d of %0d exposure beats", exposure_taken, exposure_count));
    if (source_sent != source_count)
      fail($sformatf("BUSY low after %0d of %0d source beats", source_sent, source_count));
    check_reg(STATUS, case_status);
    check_reg(BAND_COUNT, case_bands);
    write_reg(STATUS, STATUS_FLAGS);
    check_reg(STATUS, 0);
  endtask

  task automatic serve_run_case(input string name);
    load_case(name);
    serve_program_case();
    serve_start_frame();
    serve_finish_frame();
  endtask

  // composite checks run in one process, like the bus transfers, so that
  // each is built once
  typedef enum {
    EXPECT_OKAY,
    EXPECT_ERROR,
    WRITE_ENTRY,
    CHECK_ENTRY,
    PROGRAM_CASE,
    START_FRAME,
    FINISH_FRAME,
    RUN_CASE
  } operation_t;

  bit          operation_pending;
  operation_t  operation;
  bit          operation_write;
  logic [11:0] operation_address;
  logic [31:0] operation_data;
  logic [2:0]  operation_size;
  int          operation_min;
  int          operation_max;
  bit          operation_moving;
  logic [63:0] operation_entry;
  string       operation_case;

  task automatic perform(input operation_t kind);
    operation = kind;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  initial begin
    operation_pending = 1'b0;
    forever begin
      wait (operation_pending);
      case (operation)
        EXPECT_OKAY: serve_expect_okay(operation_write, operation_address, operation_data, operation_min, operation_max);
        EXPECT_ERROR: serve_expect_error(operation_write, operation_address, operation_data, operation_size,
                                         operation_min, operation_max, operation_moving);
        WRITE_ENTRY: serve_write_entry(operation_min, operation_entry);
        CHECK_ENTRY: serve_check_entry(operation_min, operation_entry);
        PROGRAM_CASE: serve_program_case();
        START_FRAME: serve_start_frame();
        FINISH_FRAME: serve_finish_frame();
        RUN_CASE: serve_run_case(operation_case);
        default: fail("unknown operation");
      endcase
      operation_pending = 1'b0;
    end
  end

  task automatic expect_okay(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int min_waits, input int max_waits);
    operation_write = write;
    operation_address = address;
    operation_data = data;
    operation_min = min_waits;
    operation_max = max_waits;
    perform(EXPECT_OKAY);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input int min_waits, input int max_waits,
                              input bit core_moving = 1'b0);
    operation_write = write;
    operation_address = address;
    operation_data = data;
    operation_size = size;
    operation_min = min_waits;
    operation_max = max_waits;
    operation_moving = core_moving;
    perform(EXPECT_ERROR);
  endtask

  task automatic write_entry(input int index, input logic [63:0] entry);
    operation_min = index;
    operation_entry = entry;
    perform(WRITE_ENTRY);
  endtask

  task automatic check_entry(input int index, input logic [63:0] entry);
    operation_min = index;
    operation_entry = entry;
    perform(CHECK_ENTRY);
  endtask

  task automatic program_case();
    perform(PROGRAM_CASE);
  endtask

  task automatic start_frame();
    perform(START_FRAME);
  endtask

  task automatic finish_frame();
    perform(FINISH_FRAME);
  endtask

  task automatic run_case(input string name);
    operation_case = name;
    perform(RUN_CASE);
  endtask

  // resets
  task automatic set_reset_lengths();
    realtime core_minimum;
    realtime bus_minimum;
    core_minimum = 4 * HCLK_PERIOD + 3 * clk_period;
    bus_minimum = 4 * clk_period + 3 * HCLK_PERIOD;
    core_reset_length = $ceil(core_minimum / clk_period) * clk_period;
    bus_reset_length = $ceil(bus_minimum / HCLK_PERIOD) * HCLK_PERIOD;
  endtask

  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset(input realtime length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // probe with a table read until the core takes commands again. the read
  // only loads COPY_DATA_LO.
  task automatic wait_core_ready(input int limit);
    int tries;
    tries = 0;
    do begin
      ahb_access(1'b0, COPY_DATA_HI, 'x);
      tries++;
    end while (ahb_error && tries < limit);
    if (ahb_error)
      fail("core never took commands after its reset");
  endtask

  task automatic power_on_reset(input bit minimum);
    rst_n = 1'b0;
    hresetn = 1'b0;
    bus_idle();
    hwdata = '0;
    if (minimum)
      fork
        #(core_reset_length) rst_n = 1'b1;
        #(bus_reset_length) hresetn = 1'b1;
      join
    else
      #40ns;
    rst_n = 1'b1;
    hresetn = 1'b1;
    @(negedge hclk);
    checks_on = 1'b1;
    bus_cycles(16);
  endtask

  // runs
  task automatic test_workload();
    logic [31:0] id;
    longint period;
    deadline = 40us;
    read_reg(ID, id);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    $display("FIGURE line_units %0d", id[15:8]);
    run_case("workload");
    if (case_bands >= 3) begin
      period = band_first_cycle[2] - band_first_cycle[1];
      $display("FIGURE pixels_per_cycle %0.4f", real'(PIXELS_PER_BAND) / real'(period));
      $display("band period %0d cycles, %0d steps expected", period, BAND_STEPS);
    end

    // with the source at full rate and no hub stall every band takes one step
    // a cycle. The first band is checked too, because the lanes start it with
    // no tile in hand, so a slow link sender stalls it.
    for (int band = 1; band < case_bands; band++) begin
      period = band_first_cycle[band] - band_first_cycle[band - 1];
      if (period != BAND_STEPS)
        fail($sformatf("band %0d took %0d cycles, expected %0d", band - 1, period, BAND_STEPS));
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    deadline = 100us;
    source_gaps = 1'b1;
    exposure_stalls = 1'b1;
    load_case("workload");
    program_case();
    hold_last_beat = 1'b1;
    start_frame();
    wait (exposure_hold);
    @(negedge hclk);
    bus_cycles(30);
    read_reg(STATUS, status);
    if (status !== BUSY)
      fail($sformatf("STATUS %h with the last beat held, expected BUSY alone", status));
    check_reg(BAND_COUNT, case_bands - 1);
    exposure_hold = 1'b0;
    finish_frame();
    source_gaps = 1'b0;
    exposure_stalls = 1'b0;

    // slow and held source
    source_paced = 1'b1;
    run_case("phases");
    source_paced = 1'b0;
  endtask

  task automatic test_copies();
    deadline = 60us;
    run_case("copies_none");
    run_case("copies_one");
    run_case("copies_full");
    run_case("copies_dense");
  endtask

  task automatic test_phases();
    deadline = 40us;
    run_case("phases");
  endtask

  task automatic test_reload();
    deadline = 40us;
    run_case("reload_a");
    load_case("reload_b");
    program_case();
    for (int i = case_copy_count - 1; i >= 0; i--)
      check_entry(i, case_copies[i]);
    start_frame();
    finish_frame();
    check_entry(0, case_copies[0]);
  endtask

  task automatic test_source_errors();
    deadline = 30us;
    run_case("source_errors");
  endtask

  task automatic ahb_reset_values();
    logic [31:0] value;
    for (int i = 0; i < SNAPSHOT_SIZE; i++) begin
      ahb_access(1'b0, SNAPSHOT_ADDRESS[i], 'x);
      value = SNAPSHOT_ADDRESS[i] == ID ? ID_VALUE : 32'h0;
      if (ahb_error || ahb_rdata !== value)
        fail($sformatf("register %h reads %h%s after reset, expected %h", SNAPSHOT_ADDRESS[i], ahb_rdata,
                       ahb_error ? " with ERROR" : "", value));
      if (SNAPSHOT_ADDRESS[i] != CONTROL && ahb_waits != 0)
        fail($sformatf("read of %h took %0d wait states", SNAPSHOT_ADDRESS[i], ahb_waits));
    end
  endtask

  task automatic ahb_read_write();
    // plain registers, each written and read back in the next address phase
    expect_okay(1'b1, FRAME_BANDS, 32'hFFFF_FFFF, 0, 0);
    expect_okay(1'b0, FRAME_BANDS, 'x, 0, 0);
    if (ahb_rdata !== 32'h0000_FFFF)
      fail($sformatf("FRAME_BANDS reads %h after writing all ones", ahb_rdata));
    expect_okay(1'b1, FRAME_BANDS, 32'hA5A5_5A5A, 0, 0);
    expect_okay(1'b0, FRAME_BANDS, 'x, 0, 0);
    if (ahb_rdata !== 32'h0000_5A5A)
      fail($sformatf("FRAME_BANDS reads %h, expected 5a5a", ahb_rdata));

    expect_okay(1'b1, COPY_COUNT, 32'd256, 1, 1);
    expect_okay(1'b0, COPY_COUNT, 'x, 0, 0);
    if (ahb_rdata !== 32'd256)
      fail($sformatf("COPY_COUNT reads %h, expected 100", ahb_rdata));
    expect_okay(1'b1, COPY_COUNT, 32'h0AB, 1, 1);
    check_reg(COPY_COUNT, 32'h0AB);
    expect_okay(1'b1, COPY_COUNT, 32'h0FF, 1, 1);
    check_reg(COPY_COUNT, 32'h0FF);
    expect_okay(1'b1, COPY_COUNT, 32'h0, 1, 1);
    check_reg(COPY_COUNT, 32'h0);

    expect_okay(1'b1, COPY_INDEX, 32'hFFFF_FF5A, 0, 0);
    expect_okay(1'b0, COPY_INDEX, 'x, 0, 0);
    if (ahb_rdata !== 32'h5A)
      fail($sformatf("COPY_INDEX reads %h, expected 5a", ahb_rdata));
    expect_okay(1'b1, COPY_INDEX, 32'h0000_00A5, 0, 0);
    check_reg(COPY_INDEX, 32'hA5);

    expect_okay(1'b1, COPY_DATA_LO, 32'hFFFF_FFFF, 0, 0);
    expect_okay(1'b0, COPY_DATA_LO, 'x, 0, 0);
    if (ahb_rdata !== 32'hFFFF_FFFF)
      fail($sformatf("COPY_DATA_LO reads %h, expected all ones", ahb_rdata));
    expect_okay(1'b1, COPY_DATA_LO, 32'h1234_5678, 0, 0);
    check_reg(COPY_DATA_LO, 32'h1234_5678);

    // CONTROL with START low and STATUS with nothing to clear
    expect_okay(1'b1, CONTROL, 32'h0, 1, 1);
    expect_okay(1'b1, CONTROL, 32'hFFFF_FFFE, 1, 1);
    check_reg(CONTROL, 0);
    expect_okay(1'b1, STATUS, 32'hFFFF_FFFF, 0, 0);
    check_reg(STATUS, 0);
    check_reg(BAND_COUNT, 0);

    // transfers that are no access
    write_reg(FRAME_BANDS, 32'h0000_0123);
    ahb_access(1'b1, FRAME_BANDS, 32'h0000_0456, 3'd2, HTRANS_IDLE);
    ahb_access(1'b1, FRAME_BANDS, 32'h0000_0789, 3'd2, HTRANS_BUSY);
    ahb_access(1'b1, FRAME_BANDS, 32'h0000_0ABC, 3'd2, HTRANS_NONSEQ, 1'b0);
    ahb_access(1'b1, CONTROL, 32'h1, 3'd2, HTRANS_NONSEQ, 1'b0);
    bus_cycles(1);
    check_reg(FRAME_BANDS, 32'h0000_0123);
    check_reg(STATUS, 0);
  endtask

  task automatic ahb_table();
    logic [63:0] patterns [8];
    logic [63:0] entry;
    patterns = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000, 64'h5555_5555_5555_5555,
                 64'h2AAA_AAAA_AAAA_AAAA, 64'h0123_4567_89AB_CDEF, 64'h7EDC_BA98_7654_3210,
                 64'h0000_0001_8000_0000, 64'h4000_0000_0000_0001};

    // consecutive entries, with the index wrapping from 255 to 0
    write_reg(COPY_INDEX, 254);
    for (int i = 0; i < 4; i++) begin
      write_reg(COPY_DATA_LO, patterns[i][31:0]);
      ahb_access(1'b1, COPY_DATA_HI, patterns[i][63:32]);
      if (ahb_error || ahb_waits > 60)
        fail($sformatf("COPY_DATA_HI write got %s after %0d wait states", ahb_error ? "ERROR" : "OKAY", ahb_waits));
      check_reg(COPY_INDEX, (254 + i + 1) % 256);
    end
    check_entry(254, patterns[0]);
    check_entry(255, patterns[1]);
    check_entry(0, patterns[2]);
    check_entry(1, patterns[3]);

    // back to back table writes meet the handshake on its way back to idle
    write_reg(COPY_INDEX, 16);
    for (int i = 0; i < 8; i++) begin
      ahb_access(1'b1, COPY_DATA_LO, patterns[i][31:0]);
      ahb_access(1'b1, COPY_DATA_HI, patterns[i][63:32]);
      if (ahb_error)
        fail("back to back COPY_DATA_HI write got ERROR");
    end
    for (int i = 0; i < 8; i++)
      check_entry(16 + i, patterns[i]);

    // a table read loads COPY_DATA_LO and keeps COPY_INDEX
    write_reg(COPY_INDEX, 19);
    write_reg(COPY_DATA_LO, 32'h0BAD_F00D);
    ahb_access(1'b0, COPY_DATA_HI, 'x);
    entry[63:32] = ahb_rdata;
    if (ahb_error)
      fail("COPY_DATA_HI read got ERROR");
    ahb_access(1'b0, COPY_DATA_LO, 'x);
    entry[31:0] = ahb_rdata;
    if (entry !== patterns[3] || ahb_waits != 0)
      fail($sformatf("table read returns %h, expected %h", entry, patterns[3]));
    check_reg(COPY_INDEX, 19);
  endtask

  task automatic ahb_errors_idle();
    logic [11:0] bad_address [10];
    logic [11:0] unaligned [6];
    bad_address = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h00D, 12'h01A, 12'h01F};

    write_reg(FRAME_BANDS, 32'h0000_0003);
    write_reg(COPY_COUNT, 32'h0000_0011);
    write_reg(COPY_INDEX, 32'h0000_0022);
    write_reg(COPY_DATA_LO, 32'h3333_4444);

    foreach (bad_address[i]) begin
      expect_error(1'b0, bad_address[i], 'x, 3'd2, 0, 0);
      expect_error(1'b1, bad_address[i], 32'hFFFF_FFFF, 3'd2, 0, 0);
    end
    foreach (unaligned[i]) begin
      expect_error(1'b0, unaligned[i], 'x, 3'd2, 0, 0);
      expect_error(1'b1, unaligned[i], 32'h0000_0001, 3'd2, 0, 0);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b0, STATUS, 'x, 3'(size), 0, 0);
      expect_error(1'b1, FRAME_BANDS, 32'h0000_0007, 3'(size), 0, 0);
      expect_error(1'b1, COPY_DATA_HI, 32'h0000_0007, 3'(size), 0, 0);
      expect_error(1'b0, COPY_DATA_HI, 'x, 3'(size), 0, 0);
      expect_error(1'b1, CONTROL, 32'h0000_0001, 3'(size), 0, 1);
      expect_error(1'b1, COPY_COUNT, 32'h0000_0001, 3'(size), 0, 1);
    end
    expect_error(1'b1, ID, 32'h0, 3'd2, 0, 0);
    expect_error(1'b1, BAND_COUNT, 32'h0000_0005, 3'd2, 0, 0);

    expect_error(1'b1, COPY_COUNT, 32'd257, 3'd2, 1, 1);
    expect_error(1'b1, COPY_COUNT, 32'd511, 3'd2, 1, 1);
    expect_error(1'b1, COPY_COUNT, 32'h0000_0200, 3'd2, 1, 1);
    expect_error(1'b1, COPY_COUNT, 32'h0001_0000, 3'd2, 1, 1);
    expect_error(1'b1, COPY_COUNT, 32'h8000_0100, 3'd2, 1, 1);

    // START with no bands
    write_reg(FRAME_BANDS, 0);
    expect_error(1'b1, CONTROL, 32'h1, 3'd2, 1, 20);
    expect_error(1'b1, CONTROL, 32'hFFFF_FFFF, 3'd2, 1, 20);
    bus_cycles(40);
    check_reg(STATUS, 0);
  endtask

  // a one band frame with no copies gives time for the accesses refused
  // while BUSY
  task automatic ahb_errors_busy();
    logic [31:0] status;
    load_case("copies_none");
    program_case();
    write_entry(40, 64'h0102_0304_0506_0708);
    write_reg(COPY_INDEX, 40);
    write_reg(COPY_DATA_LO, 32'h5555_AAAA);
    start_frame();

    expect_error(1'b1, CONTROL, 32'h1, 3'd2, 1, 20, 1'b1);
    expect_error(1'b1, FRAME_BANDS, 32'h2, 3'd2, 0, 1, 1'b1);
    expect_error(1'b1, COPY_COUNT, 32'h5, 3'd2, 0, 1, 1'b1);
    expect_error(1'b1, COPY_INDEX, 32'h41, 3'd2, 0, 1, 1'b1);
    expect_error(1'b1, COPY_DATA_LO, 32'h0, 3'd2, 0, 1, 1'b1);
    expect_error(1'b1, COPY_DATA_HI, 32'h7777_7777, 3'd2, 0, 20, 1'b1);
    expect_error(1'b0, COPY_DATA_HI, 'x, 3'd2, 0, 20, 1'b1);

    for (int i = 0; i < SNAPSHOT_SIZE; i++) begin
      if (SNAPSHOT_ADDRESS[i] != CONTROL)
        expect_okay(1'b0, SNAPSHOT_ADDRESS[i], 'x, 0, 0);
    end
    expect_okay(1'b1, CONTROL, 32'h0, 1, 1);
    expect_okay(1'b1, STATUS, STATUS_FLAGS, 0, 0);
    read_reg(STATUS, status);
    if (status !== BUSY && exposure_taken < exposure_count)
      fail($sformatf("STATUS %h while the frame runs", status));
    check_reg(COPY_INDEX, 40);
    check_reg(COPY_DATA_LO, 32'h5555_AAAA);
    if (exposure_taken >= exposure_count)
      fail("the frame ended before the BUSY checks did");
    finish_frame();
    check_entry(40, 64'h0102_0304_0506_0708);

    // START clears BAND_COUNT
    start_frame();
    finish_frame();
  endtask

  task automatic test_ahb_map();
    deadline = 40us;
    ahb_reset_values();
    ahb_read_write();
    ahb_table();
    ahb_errors_idle();
    ahb_errors_busy();
  endtask

  // core reset alone
  task automatic close_streams();
    source_window = 1'b0;
    exposure_count = exposure_taken;
  endtask

  task automatic core_reset_mid_frame();
    logic [31:0] status;
    load_case("copies_one");
    program_case();
    start_frame();
    wait (exposure_taken >= RESET_BEATS);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    close_streams();

    // the bus side refuses commands and keeps its registers
    @(negedge hclk);
    bus_cycles(12);
    read_reg(STATUS, status);
    if (status !== 0)
      fail($sformatf("STATUS %h during core reset, expected 0", status));
    expect_error(1'b1, CONTROL, 32'h1, 3'd2, 1, 20);
    expect_error(1'b1, COPY_DATA_HI, 32'h1111_2222, 3'd2, 0, 20);
    expect_error(1'b0, COPY_DATA_HI, 'x, 3'd2, 0, 20);
    check_reg(FRAME_BANDS, case_bands);
    check_reg(COPY_COUNT, case_copy_count);
    bus_cycles(100);

    // the first access after the reset still finds the core in reset
    rst_n = 1'b1;
    ahb_access(1'b1, COPY_DATA_HI, 32'h1111_2222);
    if (!ahb_error)
      fail("table write in the first cycle after the core reset got OKAY");
    check_reg(COPY_INDEX, case_copy_count % 256);
    wait_core_ready(20);
    if (exp_valid !== 1'b0 || src_tready !== 1'b0)
      fail("a stream is active after the core reset");
    check_reg(STATUS, 0);
    source_enable = 1'b0;
    source_pending = 1'b0;
  endtask

  // reset the core in each cycle of a command crossing. the table entry may
  // be written by an access that the tile fetch had begun and that still got
  // ERROR, but COPY_INDEX and COPY_DATA_LO follow the response.
  task automatic core_reset_crossings();
    logic [31:0] value;
    logic [63:0] entry;
    logic [31:0] status;
    logic response;
    int kind;
    int refused;
    refused = 0;
    for (int delay = 0; delay < 36; delay++) begin
      kind = delay % 3;
      entry = {1'b0, 7'(delay), 24'h00C0DE, 32'(delay) * 32'h0101_0101};
      write_entry(delay, 64'h0);
      write_reg(COPY_INDEX, delay);
      write_reg(COPY_DATA_LO, entry[31:0]);
      write_reg(FRAME_BANDS, 1);
      fork
        begin
          case (kind)
            0: ahb_access(1'b1, COPY_DATA_HI, entry[63:32]);
            1: ahb_access(1'b0, COPY_DATA_HI, 'x);
            default: ahb_access(1'b1, CONTROL, 32'h1);
          endcase
        end
        begin
          @ahb_address_taken;
          repeat (delay) @(negedge clk);
          #(clk_period / 4);
          core_reset(core_reset_length);
        end
      join
      @(negedge hclk);
      response = ahb_error;
      refused += int'(response);
      read_reg(COPY_INDEX, value);
      if (value !== ((kind == 0 && !response) ? delay + 1 : delay))
        fail($sformatf("COPY_INDEX %0d after access kind %0d with %s", value, kind, response ? "ERROR" : "OKAY"));
      read_reg(COPY_DATA_LO, value);
      if (value !== ((kind == 1 && !response) ? 32'h0 : entry[31:0]))
        fail($sformatf("COPY_DATA_LO %h after access kind %0d with %s", value, kind, response ? "ERROR" : "OKAY"));
      wait_core_ready(40);
      read_reg(STATUS, status);
      if (status !== 0)
        fail($sformatf("STATUS %h after a core reset, expected 0", status));
      write_reg(COPY_INDEX, delay);
      read_reg(COPY_DATA_HI, value);
      if (kind == 0 && !response && value !== entry[63:32])
        fail($sformatf("table write with OKAY before a core reset left %h", value));
      if (kind == 0 && value !== entry[63:32] && value !== 0)
        fail($sformatf("table write cut by a core reset left %h", value));
    end
    $display("core reset crossings: %0d of 36 commands refused", refused);
  endtask

  task automatic test_reset_core();
    deadline = 60us;
    core_reset_mid_frame();
    core_reset_crossings();
    run_case("copies_one");
  endtask

  // bus reset alone
  task automatic bus_reset_mid_frame();
    logic [31:0] status;
    load_case("copies_one");
    program_case();
    start_frame();
    wait (exposure_taken >= RESET_BEATS);
    @(negedge hclk);
    #(HCLK_PERIOD / 3);
    bus_reset(bus_reset_length);
    @(negedge hclk);
    ahb_reset_values_loose();
    bus_cycles(20);
    read_reg(STATUS, status);
    if (status !== BUSY && exposure_taken < exposure_count)
      fail($sformatf("STATUS %h after the first status word, expected BUSY", status));
    expect_error(1'b0, COPY_DATA_HI, 'x, 3'd2, 0, 20, 1'b1);
    finish_frame();
  endtask

  // STATUS and BAND_COUNT may already hold a status word
  task automatic ahb_reset_values_loose();
    check_reg(FRAME_BANDS, 0);
    check_reg(COPY_COUNT, 0);
    check_reg(COPY_INDEX, 0);
    check_reg(COPY_DATA_LO, 0);
    check_reg(ID, ID_VALUE);
  endtask

  // reset the bus in each cycle of a table access, and put a write into the
  // first cycle after the release
  task automatic bus_reset_crossings();
    logic [63:0] entry;
    int cut;
    cut = 0;
    for (int delay = 0; delay < 30; delay++) begin
      entry = {1'b0, 7'(delay), 24'h0B0550, 32'(delay) * 32'h1001_0010};
      write_reg(COPY_INDEX, 100 + delay);
      write_reg(COPY_DATA_LO, entry[31:0]);
      fork
        begin
          if (delay % 2 == 0)
            ahb_access(1'b1, COPY_DATA_HI, entry[63:32]);
          else
            ahb_access(1'b0, COPY_DATA_HI, 'x);
        end
        begin
          @ahb_address_taken;
          repeat (delay) @(negedge clk);
          #(clk_period / 3);
          hresetn = 1'b0;
          #(bus_reset_length);
          @(negedge hclk);
          if (delay % 5 != 0)
            #(HCLK_PERIOD / 7);
          hresetn = 1'b1;
        end
      join
      cut += int'(ahb_interrupted);
      if (!ahb_interrupted && delay < 4)
        fail("table access completed before the bus reset that was meant to cut it");
      if (hclk === 1'b1)
        @(negedge hclk);
      bus_idle();
      ahb_access(1'b1, FRAME_BANDS, 32'h100 + delay);
      if (ahb_error)
        fail("write in the first cycle after the bus reset got ERROR");
      else if (ahb_waits != BUS_RELEASE_WAITS)
        fail($sformatf("write in the first cycle after the bus reset took %0d wait states, expected %0d", ahb_waits,
                       BUS_RELEASE_WAITS));
      check_reg(FRAME_BANDS, 32'h100 + delay);
      check_reg(COPY_INDEX, 0);
      check_reg(COPY_DATA_LO, 0);

      // the command handshake works again
      bus_cycles(12);
      write_entry(200 + delay % 8, entry);
      check_entry(200 + delay % 8, entry);
    end
    $display("bus reset crossings: %0d of 30 accesses cut", cut);
  endtask

  task automatic test_reset_ahb();
    deadline = 60us;
    bus_reset_mid_frame();
    bus_reset_crossings();
    run_case("copies_one");
  endtask

  // both resets together and overlapping
  task automatic test_reset_both();
    deadline = 60us;
    ahb_reset_values();
    wait_core_ready(20);
    run_case("copies_one");

    // overlapping, core first, in a running frame
    program_case();
    start_frame();
    wait (exposure_taken >= OVERLAP_BEATS);
    @(negedge clk);
    #(clk_period / 5);
    rst_n = 1'b0;
    #(core_reset_length / 2);
    hresetn = 1'b0;
    #(core_reset_length / 2);
    rst_n = 1'b1;
    #(bus_reset_length - core_reset_length / 2);
    hresetn = 1'b1;
    close_streams();

    // overlapping, bus first
    #(7.3ns);
    hresetn = 1'b0;
    #(bus_reset_length / 2);
    rst_n = 1'b0;
    #(bus_reset_length / 2);
    hresetn = 1'b1;
    #(core_reset_length - bus_reset_length / 2);
    rst_n = 1'b1;
    @(negedge hclk);
    bus_cycles(4);
    ahb_reset_values();
    wait_core_ready(20);
    if (exp_valid !== 1'b0 || src_tready !== 1'b0)
      fail("a stream is active after both resets");
    run_case("copies_one");
  endtask

  // run selection
  initial begin
    string test;
    int seed;
    failures = 0;
    checks_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hwdata = '0;
    bus_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    #1ps;
    set_reset_lengths();
    power_on_reset(test == "reset_both");

    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "copies": test_copies();
      "phases": test_phases();
      "reload": test_reload();
      "ahb_map": test_ahb_map();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "source_errors": test_source_errors();
      default: fail($sformatf("unknown test %s", test));
    endcase
    bus_cycles(20);
    $display("test %s: %0d cycles", test, cycle);
    finish_run();
  end

endmodule

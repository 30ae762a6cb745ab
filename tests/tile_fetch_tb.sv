module tile_fetch_tb;
  import grs_pkg::*;

  localparam int UNITS = DEFAULT_LINE_UNITS;
  localparam int LANES = 4;
  localparam int TILE_BEATS = band_rows(UNITS);
  localparam int BAND_BEATS = TILES * TILE_BEATS;
  localparam int TILE_LINK_WORDS = tile_link_words(UNITS);
  localparam int CREDITS = lane_credits(UNITS);
  localparam int BAND_LINES = 4 * UNITS;
  localparam int HISTORY = 8;
  localparam int DONE_WAIT = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;
  logic [255:0] src_data = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic         src_last = 1'b0;
  logic         src_first = 1'b0;
  logic [63:0]  link0_data;
  logic         link0_valid;
  logic [1:0]   link0_kind;
  logic         link0_credit = 1'b0;
  logic [63:0]  link1_data;
  logic         link1_valid;
  logic [1:0]   link1_kind;
  logic         link1_credit = 1'b0;
  logic [63:0]  link2_data;
  logic         link2_valid;
  logic [1:0]   link2_kind;
  logic         link2_credit = 1'b0;
  logic [63:0]  link3_data;
  logic         link3_valid;
  logic [1:0]   link3_kind;
  logic         link3_credit = 1'b0;
  logic         cfg_start = 1'b0;
  logic [15:0]  cfg_bands = '0;
  logic [8:0]   cfg_copy_count = '0;
  logic         cfg_table_write = 1'b0;
  logic         cfg_table_read = 1'b0;
  logic [7:0]   cfg_table_index = '0;
  logic [63:0]  cfg_table_wdata = '0;
  logic         sts_table_done;
  logic [63:0]  sts_table_rdata;
  logic         sts_busy;
  logic         sts_copy_overflow;
  logic         sts_segment_overflow;
  logic         sts_source_error;

  grs_tile_fetch dut (.*);

  // clock
  realtime clk_period;

  initial begin
    clk_period = 0.68ns;
    if ($value$plusargs("period_ns=%f", clk_period))
      clk_period = clk_period * 1ns;
    forever #(clk_period / 2) clk = ~clk;
  end

  // verdict
  int failures = 0;
  int words_checked = 0;

  task automatic finish_run();
    if (words_checked == 0) begin
      failures++;
      $display("BENCH FAIL: no link word was compared");
    end
    $display("tile_fetch_tb: %0d link words compared", words_checked);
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

  // pseudo-random numbers, the same in every simulator and from any start state
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  logic [63:0] draw_count = 64'd0;

  function automatic logic [63:0] draw();
    draw_count = draw_count + 64'd1;
    return mix(draw_count ^ 64'h7469_6C65_5F74_6200);
  endfunction

  function automatic bit chance(input int one_in);
    logic [63:0] value;
    value = draw();
    return one_in > 0 && value[15:0] % 16'(one_in) == 16'd0;
  endfunction

  function automatic logic [255:0] source_beat(input int seed, input int band, input int tile, input int row);
    logic [255:0] beat;
    for (int word = 0; word < 4; word++)
      beat[64*word +: 64] = mix({16'(seed), 8'(band), 8'(tile), 8'(row), 8'(word), 16'h5EED});
    return beat;
  endfunction

  // copy table as written through the ports, and the table of the running frame
  logic [63:0] table_model [256];
  logic [63:0] frame_table [256];
  int          frame_copies = 0;
  int          frame_bands = 0;
  int          frame_seed = 0;
  int          frame_error_beat = -1;

  initial begin
    for (int index = 0; index < 256; index++) begin
      table_model[index] = 64'd0;
      frame_table[index] = 64'd0;
    end
  end

  function automatic logic [63:0] copy_entry(input int x_start, input int width, input int y_start,
                                             input int height, input int phase_x, input int phase_y);
    logic [63:0] entry;
    entry = 64'd0;
    entry[11:0] = 12'(x_start);
    entry[24:12] = 13'(width);
    entry[40:25] = 16'(y_start);
    entry[56:41] = 16'(height);
    entry[59:57] = 3'(phase_x);
    entry[62:60] = 3'(phase_y);
    return entry;
  endfunction

  // descriptor of one line and tile, by the active list and segment rules
  function automatic logic [63:0] expected_descriptor(input int band, input int lane, input int tile,
                                                      input int unit);
    logic [63:0] entry;
    logic [63:0] word;
    int          listed;
    int          found;
    int          line;
    int          x_first;
    int          x_last;
    int          first;
    int          last;
    line = BAND_LINES * band + UNITS * lane + unit;
    listed = 0;
    found = 0;
    word = 64'd0;
    for (int index = 0; index < frame_copies && listed < 16; index++) begin
      entry = frame_table[index];
      if (entry[24:12] == 0 || entry[56:41] == 0)
        continue;
      if (int'(entry[40:25]) >= BAND_LINES * (band + 1) || int'(entry[40:25]) + int'(entry[56:41]) <= BAND_LINES * band)
        continue;
      listed++;
      if (line < int'(entry[40:25]) || line >= int'(entry[40:25]) + int'(entry[56:41]))
        continue;
      x_first = int'(entry[11:0]);
      x_last = x_first + int'(entry[24:12]) - 1;
      if (x_last > LINE_PIXELS - 1)
        x_last = LINE_PIXELS - 1;
      if (x_last < TILE_PIXELS * tile || x_first > TILE_PIXELS * tile + TILE_PIXELS - 1)
        continue;
      first = (x_first < TILE_PIXELS * tile) ? 0 : x_first - TILE_PIXELS * tile;
      last = (x_last > TILE_PIXELS * tile + TILE_PIXELS - 1) ? TILE_PIXELS - 1 : x_last - TILE_PIXELS * tile;
      if (found == 0) begin
        word[6:0] = 7'(first);
        word[13:7] = 7'(last);
        word[16:14] = entry[59:57];
        word[19:17] = entry[62:60];
        word[20] = 1'b1;
      end else if (found == 1) begin
        word[27:21] = 7'(first);
        word[34:28] = 7'(last);
        word[37:35] = entry[59:57];
        word[40:38] = entry[62:60];
        word[41] = 1'b1;
      end
      found++;
    end
    return word;
  endfunction

  // histories, index 0 being the cycle that has just ended
  logic [HISTORY-1:0] reset_history = '0;
  longint             cycle = 0;
  bit                 checks_on = 1'b0;

  // frame state seen at the ports
  bit     frame_open = 1'b0;
  int     beats_taken = 0;
  int     beats_offered = 0;
  int     source_errors = 0;
  int     table_done_count = 0;
  bit     busy_before = 1'b0;
  int     frames_done = 0;
  int     word_count [LANES];
  int     link_band [LANES];
  int     link_tile [LANES];
  int     link_word [LANES];
  int     outstanding [LANES];
  int     credits_due [LANES];
  bit     garbage = 1'b1;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_count[lane] = 0;
      link_band[lane] = 0;
      link_tile[lane] = 0;
      link_word[lane] = 0;
      outstanding[lane] = 0;
      credits_due[lane] = 0;
    end
  end

  function automatic logic link_valid_of(input int lane);
    case (lane)
      0: return link0_valid;
      1: return link1_valid;
      2: return link2_valid;
      default: return link3_valid;
    endcase
  endfunction

  function automatic logic [1:0] link_kind_of(input int lane);
    case (lane)
      0: return link0_kind;
      1: return link1_kind;
      2: return link2_kind;
      default: return link3_kind;
    endcase
  endfunction

  function automatic logic [63:0] link_data_of(input int lane);
    case (lane)
      0: return link0_data;
      1: return link1_data;
      2: return link2_data;
      default: return link3_data;
    endcase
  endfunction

  function automatic logic link_credit_of(input int lane);
    case (lane)
      0: return link0_credit;
      1: return link1_credit;
      2: return link2_credit;
      default: return link3_credit;
    endcase
  endfunction

  task automatic restart_links();
    for (int lane = 0; lane < LANES; lane++) begin
      word_count[lane] = 0;
      link_band[lane] = 0;
      link_tile[lane] = 0;
      link_word[lane] = 0;
    end
  endtask

  // one link word against its place in the tile order
  task automatic check_word(input int lane);
    logic [1:0]   kind;
    logic [63:0]  data;
    logic [63:0]  expected;
    logic [255:0] beat;
    int           row;
    kind = link_kind_of(lane);
    data = link_data_of(lane);
    if (outstanding[lane] >= CREDITS)
      fail($sformatf("link %0d sent a word without a credit", lane));
    outstanding[lane]++;
    if (!frame_open || link_band[lane] >= frame_bands) begin
      fail($sformatf("link %0d sent a word outside a frame", lane));
      return;
    end
    if (link_word[lane] < UNITS) begin
      expected = expected_descriptor(link_band[lane], lane, link_tile[lane], link_word[lane]);
      if (kind !== KIND_DESCRIPTOR || data !== expected)
        fail($sformatf("link %0d band %0d tile %0d descriptor %0d: kind %0d data %h, expected %h",
                       lane, link_band[lane], link_tile[lane], link_word[lane], kind, data, expected));
    end else begin
      row = (link_word[lane] - UNITS) / 4;
      beat = source_beat(frame_seed, link_band[lane], link_tile[lane], 2 * UNITS * lane + row);
      expected = beat[64 * ((link_word[lane] - UNITS) % 4) +: 64];
      if (kind !== KIND_ROW || data !== expected)
        fail($sformatf("link %0d band %0d tile %0d row %0d word %0d: kind %0d data %h, expected %h",
                       lane, link_band[lane], link_tile[lane], row, (link_word[lane] - UNITS) % 4,
                       kind, data, expected));
    end
    words_checked++;
    word_count[lane]++;
    link_word[lane]++;
    if (link_word[lane] == TILE_LINK_WORDS) begin
      link_word[lane] = 0;
      link_tile[lane]++;
      if (link_tile[lane] == TILES) begin
        link_tile[lane] = 0;
        link_band[lane]++;
      end
    end
  endtask

  // outputs of the cycle that has just ended
  task automatic check_outputs();
    bit any_link;
    bit outputs_reset;
    outputs_reset = !reset_history[3];

    if (outputs_reset) begin
      if (src_ready !== 1'b0)
        fail("src_ready high while the tile fetch is in reset");
      if (sts_busy !== 1'b0)
        fail("sts_busy high while the tile fetch is in reset");
      if (sts_table_done !== 1'b0)
        fail("sts_table_done high while the tile fetch is in reset");
      if (link0_valid !== 1'b0 || link1_valid !== 1'b0 || link2_valid !== 1'b0 || link3_valid !== 1'b0)
        fail("a link word while the tile fetch is in reset");
      frame_open = 1'b0;
      restart_links();
      for (int lane = 0; lane < LANES; lane++)
        outstanding[lane] = 0;
      busy_before = 1'b0;
      return;
    end

    if (src_ready !== 1'b0 && src_ready !== 1'b1)
      fail("src_ready unknown");
    if (src_valid && src_ready === 1'b1) begin
      if (!frame_open || beats_taken >= frame_bands * BAND_BEATS)
        fail("a source beat was taken outside a frame");
      beats_taken++;
    end
    if (src_ready === 1'b1 && !sts_busy)
      fail("src_ready high while the tile fetch is idle");
    if (sts_source_error === 1'b1)
      source_errors++;
    if (sts_table_done === 1'b1)
      table_done_count++;

    // credits
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_credit_of(lane)) begin
        outstanding[lane]--;
        if (outstanding[lane] < 0)
          fail($sformatf("bench returned a credit on link %0d that it does not owe", lane));
      end
    end

    any_link = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_valid_of(lane) === 1'b1) begin
        any_link = 1'b1;
        check_word(lane);
      end else if (link_valid_of(lane) !== 1'b0) begin
        fail($sformatf("link %0d valid unknown", lane));
      end
    end

    // busy until every word of the frame has been sent
    if (any_link && sts_busy !== 1'b1)
      fail("a link word while sts_busy is low");
    if (busy_before && sts_busy === 1'b0) begin
      for (int lane = 0; lane < LANES; lane++)
        if (word_count[lane] != frame_bands * TILES * TILE_LINK_WORDS)
          fail($sformatf("sts_busy fell with %0d of %0d words sent on link %0d",
                         word_count[lane], frame_bands * TILES * TILE_LINK_WORDS, lane));
      if (beats_taken != frame_bands * BAND_BEATS)
        fail($sformatf("sts_busy fell with %0d of %0d source beats taken", beats_taken, frame_bands * BAND_BEATS));
      frame_open = 1'b0;
      frames_done++;
    end
    busy_before = sts_busy === 1'b1;
  endtask

  // the hub's source stream
  task automatic drive_source();
    int band;
    int tile;
    int row;
    if (garbage) begin
      src_valid <= 1'b1;
      src_data <= {4{draw()}};
      src_last <= draw() % 2 == 0;
      src_first <= draw() % 2 == 0;
      return;
    end
    if (!frame_open) begin
      src_valid <= 1'b0;
      return;
    end
    if (src_valid && src_ready === 1'b1)
      beats_offered++;
    else if (src_valid)
      return;
    if (beats_offered >= frame_bands * BAND_BEATS) begin
      src_valid <= 1'b0;
      return;
    end
    src_valid <= !chance(6);
    band = beats_offered / BAND_BEATS;
    tile = (beats_offered / TILE_BEATS) % TILES;
    row = beats_offered % TILE_BEATS;
    src_data <= source_beat(frame_seed, band, tile, row);
    src_last <= (row == TILE_BEATS - 1) ^ (beats_offered == frame_error_beat);
    src_first <= beats_offered == 0;
  endtask

  // the lanes' credit return, one a cycle on each link
  task automatic drive_credits();
    for (int lane = 0; lane < LANES; lane++) begin
      if (link_valid_of(lane) === 1'b1 && !garbage)
        credits_due[lane]++;
    end
    if (garbage) begin
      for (int lane = 0; lane < LANES; lane++)
        credits_due[lane] = 0;
      {link3_credit, link2_credit, link1_credit, link0_credit} <= 4'hF;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic give;
      give = credits_due[lane] > 0 && !chance(4);
      if (give)
        credits_due[lane]--;
      case (lane)
        0: link0_credit <= give;
        1: link1_credit <= give;
        2: link2_credit <= give;
        default: link3_credit <= give;
      endcase
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[HISTORY-2:0], rst_n};
    garbage = !reset_history[1];
    if (cycle == 12)
      checks_on = 1'b1;
    if (checks_on)
      check_outputs();
    drive_source();
    drive_credits();
    if (cycle > 100000) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // scenario steps
  task automatic tick();
    @(posedge clk);
  endtask

  task automatic table_access(input bit write, input int index, input logic [63:0] entry);
    int done_before;
    done_before = table_done_count;
    cfg_table_index <= 8'(index);
    cfg_table_wdata <= entry;
    cfg_table_write <= write;
    cfg_table_read <= !write;
    tick();
    cfg_table_write <= 1'b0;
    cfg_table_read <= 1'b0;
    for (int wait_cycle = 0; wait_cycle < DONE_WAIT && table_done_count == done_before; wait_cycle++)
      tick();
    if (table_done_count != done_before + 1) begin
      fail($sformatf("copy table %s of entry %0d gave %0d sts_table_done pulses",
                     write ? "write" : "read", index, table_done_count - done_before));
      return;
    end
    if (write) begin
      table_model[index] = entry;
    end else if (sts_table_rdata !== table_model[index]) begin
      fail($sformatf("copy table entry %0d read %h, expected %h", index, sts_table_rdata, table_model[index]));
    end
    cfg_table_index <= draw();
    cfg_table_wdata <= draw();
    tick();
  endtask

  task automatic fill_table(input int seed, input int count, input int bands);
    logic [63:0] value;
    for (int index = 0; index < count; index++) begin
      value = mix({16'(seed), 16'(index), 32'h7AB1E});
      table_access(1'b1, index, copy_entry(int'(value[11:0]), int'(value[22:12]) % 1200, int'(value[31:24]) % (BAND_LINES * bands + 8),
                                           1 + int'(value[39:32]) % 48, int'(value[42:40]), int'(value[45:43])));
    end
    for (int index = 0; index < count; index += 3)
      table_access(1'b0, index, 64'd0);
  endtask

  task automatic start_frame(input int bands, input int copies, input int seed, input int error_beat);
    frame_table = table_model;
    frame_copies = copies;
    frame_bands = bands;
    frame_seed = seed;
    frame_error_beat = error_beat;
    beats_taken = 0;
    beats_offered = 0;
    source_errors = 0;
    restart_links();
    frame_open = 1'b1;
    cfg_bands <= 16'(bands);
    cfg_copy_count <= 9'(copies);
    cfg_start <= 1'b1;
    tick();
    cfg_start <= 1'b0;
  endtask

  task automatic finish_frame();
    int done_before;
    int frames_before;
    frames_before = frames_done;
    for (int wait_cycle = 0; wait_cycle < 40000 && frames_done == frames_before; wait_cycle++) begin
      tick();
      // accesses while busy are ignored
      if (wait_cycle == 2000 && sts_busy === 1'b1) begin
        done_before = table_done_count;
        cfg_table_index <= 8'd1;
        cfg_table_wdata <= ~table_model[1];
        cfg_table_write <= 1'b1;
        tick();
        cfg_table_write <= 1'b0;
        cfg_table_read <= 1'b1;
        tick();
        cfg_table_read <= 1'b0;
        repeat (DONE_WAIT) tick();
        if (table_done_count != done_before)
          fail("sts_table_done for a copy table access while busy");
      end
    end
    if (frames_done == frames_before)
      fail("sts_busy did not fall");
    if (source_errors != ((frame_error_beat >= 0) ? 1 : 0))
      fail($sformatf("%0d sts_source_error pulses", source_errors));
    repeat (4) tick();
    table_access(1'b0, 1, 64'd0);
  endtask

  // a reset with inputs offered throughout, then an access in the first cycle
  // in which the logic is out of reset
  task automatic reset_now(input int length, input bit table_known);
    rst_n <= 1'b0;
    cfg_start <= 1'b1;
    cfg_bands <= 16'd1;
    cfg_copy_count <= 9'd5;
    cfg_table_write <= 1'b1;
    cfg_table_read <= 1'b1;
    cfg_table_index <= 8'd0;
    cfg_table_wdata <= '1;
    repeat (length) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    cfg_start <= 1'b0;
    cfg_table_read <= 1'b0;
    cfg_table_write <= 1'b0;
    table_access(1'b1, 7, 64'h0123_4567_89AB_CDEF);
    if (sts_busy !== 1'b0 || frame_open)
      fail("a frame started from a cfg_start given in reset");
    if (table_known)
      table_access(1'b0, 0, 64'd0);
    table_access(1'b0, 7, 64'd0);
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    reset_now(16, 1'b0);
    case (test_name)
      "frames": begin
        fill_table(1, 24, 2);
        start_frame(2, 24, 11, 1000);
        finish_frame();
        fill_table(2, 6, 1);
        start_frame(1, 6, 12, -1);
        finish_frame();
        start_frame(1, 0, 13, -1);
        finish_frame();
      end
      "reset_traffic": begin
        fill_table(3, 12, 2);
        start_frame(2, 12, 21, -1);
        repeat (3000) tick();
        reset_now(15, 1'b1);
        start_frame(1, 12, 22, -1);
        repeat (400) tick();
        reset_now(20, 1'b1);
        start_frame(1, 12, 23, -1);
        finish_frame();
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

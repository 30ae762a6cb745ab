module lane_tb;
  import grs_pkg::*;

  localparam int UNITS = DEFAULT_LINE_UNITS;
  localparam int ROWS = lane_rows(UNITS);
  localparam int TILE_LINK_WORDS = tile_link_words(UNITS);
  localparam int CREDITS = lane_credits(UNITS);
  localparam int STEPS = band_steps(UNITS);
  localparam int LAST_PIXEL = LINE_PIXELS - 1;
  localparam int BOTTOM = UNITS - 1;
  localparam int OUTPUT_DELAY = 5;
  localparam int IDLE_STEPS = 2 * UNITS + 2;
  localparam int LAST_READY_STEP = 2 * (UNITS - 1) + LINE_PIXELS;
  localparam int HISTORY = 8;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_RESETS = 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [3:0]             scan_in = 4'd0;
  logic [3:0]             scan_out;
  logic [63:0]            link_data = 64'd0;
  logic                   link_valid = 1'b0;
  logic [1:0]             link_kind = 2'd0;
  logic                   link_credit;
  logic                   flow_advance = 1'b0;
  logic                   flow_start = 1'b0;
  logic                   flow_ready;
  logic [4*UNITS-1:0]     pix_data;
  logic [11:0]            err_in_data = 12'd0;
  logic                   err_in_valid = 1'b0;
  logic [11:0]            err_out_data;
  logic                   err_out_valid;

  grs_lane dut (.*);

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
  int pixel_checks = 0;
  int residual_checks = 0;

  task automatic finish_run();
    if (pixel_checks == 0 || residual_checks == 0) begin
      failures++;
      $display("BENCH FAIL: no level or residual was compared");
    end
    $display("lane_tb: %0d levels and %0d residuals compared", pixel_checks, residual_checks);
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
    return mix(draw_count ^ 64'h6C61_6E65_5F74_6200);
  endfunction

  function automatic bit chance(input int one_in);
    logic [63:0] value;
    value = draw();
    return one_in > 0 && value[15:0] % 16'(one_in) == 16'd0;
  endfunction

  function automatic int residual_draw(input logic [63:0] value);
    return int'(value[15:0] % 16'd273) - 136;
  endfunction

  // frame contents
  function automatic logic [63:0] source_word(input int seed, input int band, input int tile,
                                              input int row, input int word);
    logic [63:0] key;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    key = {16'(seed), 8'(band), 8'(tile), 8'(row), 8'(word), 16'h5157};
    first = mix(key);
    second = mix(key ^ 64'h1);
    third = mix(key ^ 64'h2);
    case ((tile + seed) % 8)
      0: return 64'd0;
      1: return '1;
      2: return first & second & third;
      3: return first | second;
      default: return first;
    endcase
  endfunction

  function automatic logic [63:0] descriptor_word(input int seed, input int band, input int tile,
                                                  input int unit);
    logic [63:0] value;
    logic [63:0] word;
    int          a_first;
    int          a_last;
    int          b_first;
    int          b_last;
    value = mix({16'(seed), 8'(band), 8'(tile), 8'(unit), 24'hD35C});
    a_first = int'(value[6:0]);
    a_last = a_first + int'(value[13:7]);
    b_first = int'(value[27:21]);
    b_last = b_first + int'(value[34:28]);
    if (value[45:44] == 2'd0) begin
      a_first = 0;
      a_last = 127;
    end
    word = 64'd0;
    word[6:0] = 7'(a_first);
    word[13:7] = 7'((a_last > 127) ? 127 : a_last);
    word[16:14] = value[16:14];
    word[19:17] = value[19:17];
    word[20] = value[48:46] != 3'd0;
    word[27:21] = 7'(b_first);
    word[34:28] = 7'((b_last > 127) ? 127 : b_last);
    word[37:35] = value[37:35];
    word[40:38] = value[40:38];
    word[41] = value[41];
    return word;
  endfunction

  // residuals of the line above, valid in most steps after the first band
  function automatic logic [63:0] above_draw(input int seed, input int band, input int x);
    return mix({16'(seed), 8'(band), 16'(x), 24'hAB0E});
  endfunction

  function automatic bit above_valid(input int seed, input int band, input int x);
    logic [63:0] value;
    value = above_draw(seed, band, x);
    return (band > 0 || seed % 2 == 1) && value[23:20] != 4'd0;
  endfunction

  function automatic int above_value(input int seed, input int band, input int x);
    return residual_draw(above_draw(seed, band, x));
  endfunction

  // reference levels and residuals of one band
  logic [63:0] band_rows [ROWS][TILES][TILE_WORDS];
  logic [63:0] band_descriptors [TILES][UNITS];
  int          above_reference [LINE_PIXELS];
  int          level_reference [UNITS][LINE_PIXELS];
  int          residual_reference [UNITS][LINE_PIXELS];

  function automatic int floor_divide(input int value, input int divisor);
    if (value >= 0)
      return value / divisor;
    return -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int source_bit(input int row, input int column);
    logic [63:0] word;
    if (column >= 2 * LINE_PIXELS)
      return 0;
    word = band_rows[row][column / 256][(column / 64) % 4];
    return int'(word[column % 64]);
  endfunction

  function automatic int gray_value(input int unit, input int x);
    logic [63:0] descriptor;
    int          place;
    int          phase_x;
    int          phase_y;
    int          sums [3];
    int          total;
    descriptor = band_descriptors[x / TILE_PIXELS][unit];
    place = x % TILE_PIXELS;
    if (descriptor[20] && place >= int'(descriptor[6:0]) && place <= int'(descriptor[13:7])) begin
      phase_x = int'(descriptor[16:14]);
      phase_y = int'(descriptor[19:17]);
    end else if (descriptor[41] && place >= int'(descriptor[27:21]) && place <= int'(descriptor[34:28])) begin
      phase_x = int'(descriptor[37:35]);
      phase_y = int'(descriptor[40:38]);
    end else begin
      return 0;
    end
    for (int row = 0; row < 3; row++)
      sums[row] = (8 - phase_x) * source_bit(2 * unit + row, 2 * x)
                  + 8 * source_bit(2 * unit + row, 2 * x + 1)
                  + phase_x * source_bit(2 * unit + row, 2 * x + 2);
    total = 8 * (sums[0] + sums[1]) + phase_y * (sums[2] - sums[0]);
    return (total > 255) ? 255 : total;
  endfunction

  function automatic int above_of(input int unit, input int x);
    if (x < 0 || x > LAST_PIXEL)
      return 0;
    if (unit == 0)
      return above_reference[x];
    return residual_reference[unit - 1][x];
  endfunction

  function automatic void compute_band(input int seed, input int band);
    int left;
    int value;
    int level;
    for (int row = 0; row < ROWS; row++)
      for (int tile = 0; tile < TILES; tile++)
        for (int word = 0; word < TILE_WORDS; word++)
          band_rows[row][tile][word] = source_word(seed, band, tile, row, word);
    for (int tile = 0; tile < TILES; tile++)
      for (int unit = 0; unit < UNITS; unit++)
        band_descriptors[tile][unit] = descriptor_word(seed, band, tile, unit);
    for (int x = 0; x < LINE_PIXELS; x++)
      above_reference[x] = above_valid(seed, band, x) ? above_value(seed, band, x) : 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      left = 0;
      for (int x = 0; x < LINE_PIXELS; x++) begin
        value = 256 * gray_value(unit, x) + 7 * left + 3 * above_of(unit, x + 1)
                + 5 * above_of(unit, x) + above_of(unit, x - 1);
        level = floor_divide(value + 2176, 4352);
        level = (level < 0) ? 0 : (level > 15) ? 15 : level;
        left = floor_divide(value - 4352 * level + 8, 16);
        level_reference[unit][x] = level;
        residual_reference[unit][x] = left;
      end
    end
  endfunction

  // test plan
  string test_name;
  int    frame_total = 0;
  int    frame_bands [MAX_FRAMES];
  int    frame_seed [MAX_FRAMES];
  int    idle_steps = 0;
  int    advance_stall = 0;
  int    link_stall = 0;
  int    frame_gap = 0;

  // a reset starts when the controller is about to issue step (band, step) of
  // frame, or, with band -1, that many cycles after the last reset ended
  int    reset_total = 0;
  int    reset_frame [MAX_RESETS];
  int    reset_band [MAX_RESETS];
  int    reset_step [MAX_RESETS];
  int    reset_length [MAX_RESETS];
  int    reset_resume [MAX_RESETS];

  task automatic add_frame(input int bands, input int seed);
    frame_bands[frame_total] = bands;
    frame_seed[frame_total] = seed;
    frame_total++;
  endtask

  task automatic add_reset(input int frame, input int band, input int step, input int length,
                           input int resume);
    reset_frame[reset_total] = frame;
    reset_band[reset_total] = band;
    reset_step[reset_total] = step;
    reset_length[reset_total] = length;
    reset_resume[reset_total] = resume;
    reset_total++;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    case (test_name)
      "frames": begin
        add_frame(2, 1);
        add_frame(1, 2);
        idle_steps = IDLE_STEPS;
        advance_stall = 8;
        link_stall = 8;
        frame_gap = 300;
      end
      "reset_traffic": begin
        add_frame(2, 3);
        add_frame(1, 4);
        add_frame(1, 5);
        add_reset(0, 1, 1500, 16, 1);
        add_reset(1, 0, 300, 20, 2);
      end
      "reset_edges": begin
        add_frame(1, 6);
        add_frame(1, 7);
        add_frame(1, 8);
        idle_steps = IDLE_STEPS;
        advance_stall = 16;
        add_reset(0, -1, 40, 15, 0);
        add_reset(0, 1, 2, 15, 1);
        add_reset(1, 0, 3, 15, 2);
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  // histories, index 0 being the cycle that has just ended
  logic [HISTORY-1:0] reset_history = '0;
  logic [HISTORY-1:0] advance_history = '0;
  logic [HISTORY-1:0] ready_history = '0;
  bit                 label_counted [HISTORY];
  int                 label_frame [HISTORY];
  int                 label_band [HISTORY];
  int                 label_step [HISTORY];
  logic [4*UNITS-1:0] last_pix_data;
  logic [11:0]        last_err_out_data;
  logic               last_err_out_valid;

  initial begin
    for (int age = 0; age < HISTORY; age++) begin
      label_counted[age] = 1'b0;
      label_frame[age] = 0;
      label_band[age] = 0;
      label_step[age] = 0;
    end
  end

  // controller and sender state
  longint cycle = 0;
  bit     checks_on = 1'b0;
  int     reset_left = 0;
  int     reset_index = 0;
  int     resume_frame = 0;
  longint release_cycle = 20;
  bit     done = 1'b0;
  int     done_cycles = 0;

  int     control_frame = 0;
  bit     control_started = 1'b0;
  int     control_band = 0;
  int     control_step = 0;
  int     idle_left = 0;

  int     credits = CREDITS;
  int     send_frame = 0;
  int     send_band = 0;
  int     send_tile = 0;
  int     send_word = 0;
  int     send_wait = 0;

  int     outstanding = 0;
  int     words_history [HISTORY];

  initial begin
    for (int age = 0; age < HISTORY; age++)
      words_history[age] = 0;
  end

  function automatic bit reset_due();
    if (reset_index >= reset_total)
      return 1'b0;
    if (reset_band[reset_index] < 0)
      return control_frame == reset_frame[reset_index] && cycle - release_cycle == longint'(reset_step[reset_index]);
    return control_frame == reset_frame[reset_index] && control_started
           && control_band == reset_band[reset_index] && control_step == reset_step[reset_index];
  endfunction

  function automatic bit in_drain(input int frame, input int band);
    return band >= frame_bands[frame];
  endfunction

  // outputs of the cycle that has just ended
  task automatic check_outputs();
    bit step_now;
    bit step_before;
    bit reset_before;
    int x;
    step_now = advance_history[2] && reset_history[3] && reset_history[4];
    step_before = advance_history[3] && reset_history[4] && reset_history[5];
    reset_before = !reset_history[3];

    // reset values, from the third edge after rst_n falls
    if (reset_before) begin
      if (link_credit !== 1'b0)
        fail("link_credit high while the lane is in reset");
      if (flow_ready !== 1'b0)
        fail("flow_ready high while the lane is in reset");
      if (err_out_valid !== 1'b0)
        fail("err_out_valid high while the lane is in reset");
    end

    // outputs move only on a step
    if (!step_before) begin
      if (pix_data !== last_pix_data)
        fail("pix_data changed without a step");
      if (err_out_data !== last_err_out_data)
        fail("err_out_data changed without a step");
      if (err_out_valid !== last_err_out_valid && !(!reset_history[3] && err_out_valid === 1'b0))
        fail("err_out_valid changed without a step");
    end

    // a whole tile before flow_ready
    if (flow_ready === 1'b1 && words_history[1] < TILE_LINK_WORDS)
      fail($sformatf("flow_ready high with %0d words received since reset", words_history[1]));

    if (!step_now)
      return;

    if (!label_counted[2]) begin
      if (err_out_valid !== 1'b0)
        fail("err_out_valid high in a step before flow_start");
      return;
    end

    if (in_drain(label_frame[2], label_band[2])) begin
      if (err_out_valid !== 1'b0)
        fail($sformatf("err_out_valid high in drain step %0d", label_step[2]));
      return;
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      x = label_step[2] - 2 * unit - OUTPUT_DELAY;
      if (x >= 0 && x <= LAST_PIXEL) begin
        pixel_checks++;
        if (pix_data[4*unit +: 4] !== 4'(level_reference[unit][x]))
          fail($sformatf("frame %0d band %0d unit %0d pixel %0d: level %0d, expected %0d",
                         label_frame[2], label_band[2], unit, x, pix_data[4*unit +: 4],
                         level_reference[unit][x]));
      end
    end

    x = label_step[2] - 2 * BOTTOM - OUTPUT_DELAY;
    if (x >= 0 && x <= LAST_PIXEL) begin
      residual_checks++;
      if (err_out_valid !== 1'b1 || err_out_data !== 12'(residual_reference[BOTTOM][x]))
        fail($sformatf("frame %0d band %0d pixel %0d: residual %0d valid %b, expected %0d",
                       label_frame[2], label_band[2], x, $signed(err_out_data), err_out_valid,
                       residual_reference[BOTTOM][x]));
    end else if (err_out_valid !== 1'b0) begin
      fail($sformatf("err_out_valid high in step %0d of band %0d, which carries no residual",
                     label_step[2], label_band[2]));
    end
  endtask

  // credits come back only for words received since reset
  task automatic count_link();
    int words;
    words = words_history[0];
    if (!reset_history[3]) begin
      outstanding = 0;
      words = 0;
    end
    if (link_valid && reset_history[2]) begin
      outstanding++;
      words++;
    end
    if (link_credit === 1'b1 && checks_on) begin
      outstanding--;
      if (outstanding < 0) begin
        fail("link_credit returned a credit for a word the lane never received");
        outstanding = 0;
      end
    end
    for (int age = HISTORY - 1; age > 0; age--)
      words_history[age] = words_history[age - 1];
    words_history[0] = words;
  endtask

  // issue the next step, or stay still
  task automatic drive_flow(input bit logic_reset);
    bit go;
    bit ignore_ready;
    bit counted;
    int frame;
    int band;
    int step;
    counted = 1'b0;
    frame = control_frame;
    band = 0;
    step = 0;

    if (logic_reset) begin
      control_frame = resume_frame;
      control_started = 1'b0;
      control_band = 0;
      control_step = 0;
      idle_left = idle_steps;
      flow_advance <= 1'b1;
      flow_start <= chance(2);
    end else begin
      ignore_ready = control_started
                     && ((control_band == frame_bands[control_frame] - 1 && control_step > LAST_READY_STEP)
                         || in_drain(control_frame, control_band));
      go = !done && control_frame < frame_total && (ready_history[2] || ignore_ready) && !chance(advance_stall);
      flow_advance <= go;
      flow_start <= go && idle_left == 0 && !control_started;
      if (go) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          if (!control_started) begin
            control_started = 1'b1;
            control_band = 0;
            control_step = 0;
          end
          counted = 1'b1;
          band = control_band;
          step = control_step;
          if (step == 0 && !in_drain(frame, band))
            compute_band(frame_seed[frame], band);
          control_step++;
          if (control_step == STEPS) begin
            control_step = 0;
            control_band++;
          end
          if (in_drain(frame, control_band) && control_step == DRAIN_STEPS) begin
            control_frame++;
            control_started = 1'b0;
            if (control_frame == frame_total)
              done = 1'b1;
          end
        end
      end
    end

    for (int age = HISTORY - 1; age > 0; age--) begin
      label_counted[age] = label_counted[age - 1];
      label_frame[age] = label_frame[age - 1];
      label_band[age] = label_band[age - 1];
      label_step[age] = label_step[age - 1];
    end
    label_counted[0] = counted;
    label_frame[0] = frame;
    label_band[0] = band;
    label_step[0] = step;
  endtask

  // residuals from the line above, for the step that is taken in the coming cycle
  task automatic drive_above();
    bit step_coming;
    int x;
    logic [63:0] value;
    step_coming = advance_history[1] && reset_history[2] && reset_history[3];
    value = draw();
    err_in_valid <= value[32];
    err_in_data <= 12'(residual_draw(value));
    if (step_coming && label_counted[2] && !in_drain(label_frame[2], label_band[2])) begin
      x = label_step[2] - 1;
      if (x >= 0 && x <= LAST_PIXEL) begin
        err_in_valid <= above_valid(frame_seed[label_frame[2]], label_band[2], x);
        err_in_data <= 12'(above_value(frame_seed[label_frame[2]], label_band[2], x));
      end
    end
  endtask

  // tile words in link order, within the credits
  task automatic drive_link(input bit logic_reset);
    logic [63:0] value;
    int          seed;
    if (logic_reset) begin
      credits = CREDITS;
      send_frame = resume_frame;
      send_band = 0;
      send_tile = 0;
      send_word = 0;
      send_wait = 0;
      value = draw();
      link_valid <= 1'b1;
      link_kind <= {1'b0, value[0]};
      link_data <= draw();
      return;
    end

    if (link_credit === 1'b1)
      credits++;
    if (credits > CREDITS)
      fail("the lane returned more credits than the link holds");

    link_valid <= 1'b0;
    if (send_wait > 0) begin
      send_wait--;
      return;
    end
    if (send_frame >= frame_total || credits == 0 || chance(link_stall))
      return;

    seed = frame_seed[send_frame];
    link_valid <= 1'b1;
    if (send_word < UNITS) begin
      link_kind <= KIND_DESCRIPTOR;
      link_data <= descriptor_word(seed, send_band, send_tile, send_word);
    end else begin
      link_kind <= KIND_ROW;
      link_data <= source_word(seed, send_band, send_tile, (send_word - UNITS) / 4, (send_word - UNITS) % 4);
    end
    credits--;

    send_word++;
    if (send_word == TILE_LINK_WORDS) begin
      send_word = 0;
      send_tile++;
      if (send_tile == TILES) begin
        send_tile = 0;
        send_band++;
        if (send_band == frame_bands[send_frame]) begin
          send_band = 0;
          send_frame++;
          send_wait = frame_gap;
        end
      end
    end
  endtask

  // one cycle of the bench
  always @(posedge clk) begin
    bit logic_reset;
    cycle++;

    reset_history = {reset_history[HISTORY-2:0], rst_n};
    advance_history = {advance_history[HISTORY-2:0], flow_advance};
    ready_history = {ready_history[HISTORY-2:0], flow_ready === 1'b1};

    if (cycle == 12)
      checks_on = 1'b1;
    if (checks_on)
      check_outputs();
    count_link();
    last_pix_data = pix_data;
    last_err_out_data = err_out_data;
    last_err_out_valid = err_out_valid;

    // resets at their planned points, and the first at the start
    if (cycle >= 20 && reset_left == 0 && reset_due()) begin
      reset_left = reset_length[reset_index];
      resume_frame = reset_resume[reset_index];
      reset_index++;
    end
    if (cycle < 20) begin
      rst_n <= 1'b0;
    end else if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
      if (reset_left == 0)
        release_cycle = cycle + 1;
    end else begin
      rst_n <= 1'b1;
    end

    // the lane's logic is in reset in the coming cycle
    logic_reset = !reset_history[1];
    drive_flow(logic_reset);
    drive_link(logic_reset);
    drive_above();

    if (done)
      done_cycles++;
    if (done_cycles == 40)
      finish_run();
    if (cycle > 200000) begin
      fail($sformatf("watchdog expired in frame %0d band %0d step %0d", control_frame, control_band, control_step));
      finish_run();
    end
  end

endmodule

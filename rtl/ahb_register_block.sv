module ahb_register_block
  import top_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                   hclk,
  input  logic                   reset_n,
  input  logic                   core_ready,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  output logic                   command_request,
  output logic [1:0]             command_kind,
  output logic [15:0]            command_bands,
  output logic [8:0]             command_copies,
  output logic [7:0]             command_index,
  output logic [63:0]            command_data,
  input  logic                   command_acknowledge,
  input  logic                   response_refused,
  input  logic                   response_parity,
  input  logic [63:0]            response_data,
  input  logic                   status_request,
  input  logic [STATUS_BITS-1:0] status_word,
  output logic                   status_acknowledge
);

  localparam logic [3:0] REGISTER_ID = 4'd0;
  localparam logic [3:0] REGISTER_CONTROL = 4'd1;
  localparam logic [3:0] REGISTER_STATUS = 4'd2;
  localparam logic [3:0] REGISTER_FRAME_BANDS = 4'd3;
  localparam logic [3:0] REGISTER_COPY_COUNT = 4'd4;
  localparam logic [3:0] REGISTER_COPY_INDEX = 4'd5;
  localparam logic [3:0] REGISTER_COPY_DATA_LO = 4'd6;
  localparam logic [3:0] REGISTER_COPY_DATA_HI = 4'd7;
  localparam logic [3:0] REGISTER_BAND_COUNT = 4'd8;
  localparam logic [31:0] IDENTITY = {16'h4752, 8'(LINE_UNITS), 8'h01};

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_DECIDE,
    PHASE_CORE,
    PHASE_HOLD
  } phase_t;

  typedef enum logic [1:0] {
    OUTCOME_READ,
    OUTCOME_WRITE,
    OUTCOME_ERROR,
    OUTCOME_DEFER
  } outcome_t;

  // crossings from the core
  logic acknowledge_seen;
  logic status_request_seen;

  sync_cell u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (command_acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_cell u_status_request_sync (
    .clk      (hclk),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // address phase capture, also while in reset
  logic        address_phase;
  logic [11:0] access_address;
  logic        access_write;
  logic [2:0]  access_size;
  logic [3:0]  access_index;

  assign address_phase = hsel && hready && htrans[1];
  assign access_index = access_address[5:2];

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      access_address <= haddr;
      access_write <= hwrite;
      access_size <= hsize;
    end
  end

  // registers
  phase_t      phase;
  logic        commit;
  logic        status_busy;
  logic        status_done;
  logic        status_copy_overflow;
  logic        status_segment_overflow;
  logic        status_source_error;
  logic [15:0] band_count;
  logic [15:0] frame_bands;
  logic [8:0]  copy_count;
  logic [7:0]  copy_index;
  logic [31:0] copy_data_lo;
  logic [31:0] copy_data_hi;
  logic        expected_parity;
  logic        parity_known;
  logic        count_held;

  logic        status_busy_next;
  logic        status_done_next;
  logic        status_copy_overflow_next;
  logic        status_segment_overflow_next;
  logic        status_source_error_next;
  logic [15:0] band_count_next;
  logic [15:0] frame_bands_next;
  logic [8:0]  copy_count_next;
  logic [7:0]  copy_index_next;
  logic [31:0] copy_data_lo_next;
  logic [31:0] copy_data_hi_next;
  logic        expected_parity_next;
  logic        parity_known_next;
  logic        count_held_next;

  // access decode, from the bus or from an access held over reset
  logic        holding;
  logic [11:0] decode_address;
  logic        decode_write;
  logic [2:0]  decode_size;
  logic [3:0]  decode_index;
  logic        decode_bad;
  outcome_t    outcome;
  logic [31:0] read_value;

  assign holding = phase == PHASE_HOLD;
  assign decode_address = holding ? access_address : haddr;
  assign decode_write = holding ? access_write : hwrite;
  assign decode_size = holding ? access_size : hsize;
  assign decode_index = decode_address[5:2];
  assign decode_bad = decode_size != 3'd2 || decode_address[1:0] != 2'd0 || decode_address[11:6] != 6'd0
                      || decode_index > REGISTER_BAND_COUNT;

  always_comb begin
    if (decode_bad) begin
      outcome = OUTCOME_ERROR;
    end else if (decode_write) begin
      case (decode_index)
        REGISTER_CONTROL: outcome = OUTCOME_DEFER;
        REGISTER_STATUS: outcome = OUTCOME_WRITE;
        REGISTER_FRAME_BANDS, REGISTER_COPY_INDEX, REGISTER_COPY_DATA_LO:
          outcome = status_busy ? OUTCOME_ERROR : OUTCOME_WRITE;
        REGISTER_COPY_COUNT, REGISTER_COPY_DATA_HI:
          outcome = status_busy ? OUTCOME_ERROR : OUTCOME_DEFER;
        default: outcome = OUTCOME_ERROR;
      endcase
    end else if (decode_index == REGISTER_COPY_DATA_HI) begin
      outcome = status_busy ? OUTCOME_ERROR : OUTCOME_DEFER;
    end else begin
      outcome = OUTCOME_READ;
    end
  end

  // data phase
  phase_t phase_next;
  logic   hreadyout_next;
  logic   hresp_next;
  logic   commit_next;
  logic   request_next;
  logic   load_start;
  logic   load_write;
  logic   load_read;
  logic   count_write;
  logic   complete;
  logic   read_load;

  always_comb begin
    phase_next = phase;
    hreadyout_next = hreadyout;
    hresp_next = hresp;
    commit_next = 1'b0;
    request_next = command_request;
    load_start = 1'b0;
    load_write = 1'b0;
    load_read = 1'b0;
    count_write = 1'b0;
    complete = 1'b0;
    read_load = 1'b0;

    case (phase)
      PHASE_ERROR: begin
        hreadyout_next = 1'b1;
        phase_next = PHASE_IDLE;
      end

      PHASE_DECIDE: begin
        hresp_next = 1'b1;
        phase_next = PHASE_ERROR;
        if (access_index == REGISTER_CONTROL) begin
          if (!hwdata[0]) begin
            hreadyout_next = 1'b1;
            hresp_next = 1'b0;
            phase_next = PHASE_IDLE;
          end else if (!status_busy && frame_bands != 16'd0 && core_ready) begin
            load_start = 1'b1;
            hresp_next = 1'b0;
            phase_next = PHASE_CORE;
          end
        end else if (access_index == REGISTER_COPY_COUNT) begin
          if (hwdata <= 32'd256) begin
            count_write = 1'b1;
            hreadyout_next = 1'b1;
            hresp_next = 1'b0;
            phase_next = PHASE_IDLE;
          end
        end else if (core_ready) begin
          load_write = access_write;
          load_read = !access_write;
          hresp_next = 1'b0;
          phase_next = PHASE_CORE;
        end
      end

      PHASE_CORE: begin
        if (!core_ready) begin
          request_next = 1'b0;
          hresp_next = 1'b1;
          phase_next = PHASE_ERROR;
        end else if (command_request && acknowledge_seen) begin
          request_next = 1'b0;
          if (response_refused) begin
            hresp_next = 1'b1;
            phase_next = PHASE_ERROR;
          end else begin
            complete = 1'b1;
            read_load = command_kind == COMMAND_READ;
            hreadyout_next = 1'b1;
            phase_next = PHASE_IDLE;
          end
        end else if (!command_request && !acknowledge_seen) begin
          request_next = 1'b1;
        end
      end

      default: begin
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
      end
    endcase

    if (address_phase || holding) begin
      case (outcome)
        OUTCOME_READ: begin
          hreadyout_next = 1'b1;
          hresp_next = 1'b0;
          phase_next = PHASE_IDLE;
        end
        OUTCOME_WRITE: begin
          hreadyout_next = 1'b1;
          hresp_next = 1'b0;
          commit_next = 1'b1;
          phase_next = PHASE_IDLE;
        end
        OUTCOME_ERROR: begin
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
          phase_next = PHASE_ERROR;
        end
        default: begin
          hreadyout_next = 1'b0;
          hresp_next = 1'b0;
          phase_next = PHASE_DECIDE;
        end
      endcase
    end
  end

  // register updates, events win over a clear in the same cycle
  logic status_take;
  logic parity_match;

  assign status_take = status_request_seen && !status_acknowledge && core_ready;

  always_comb begin
    status_busy_next = status_busy;
    status_done_next = status_done;
    status_copy_overflow_next = status_copy_overflow;
    status_segment_overflow_next = status_segment_overflow;
    status_source_error_next = status_source_error;
    band_count_next = band_count;
    frame_bands_next = frame_bands;
    copy_count_next = copy_count;
    copy_index_next = copy_index;
    copy_data_lo_next = copy_data_lo;
    copy_data_hi_next = copy_data_hi;
    expected_parity_next = expected_parity;
    parity_known_next = parity_known;
    count_held_next = count_held;

    if (commit) begin
      case (access_index)
        REGISTER_STATUS: begin
          status_done_next = status_done && !hwdata[1];
          status_copy_overflow_next = status_copy_overflow && !hwdata[2];
          status_segment_overflow_next = status_segment_overflow && !hwdata[3];
          status_source_error_next = status_source_error && !hwdata[4];
        end
        REGISTER_FRAME_BANDS: frame_bands_next = hwdata[15:0];
        REGISTER_COPY_INDEX: copy_index_next = hwdata[7:0];
        REGISTER_COPY_DATA_LO: copy_data_lo_next = hwdata;
        default: ;
      endcase
    end

    if (count_write) begin
      copy_count_next = hwdata[8:0];
    end

    if (complete) begin
      case (command_kind)
        COMMAND_START: begin
          status_busy_next = 1'b1;
          band_count_next = '0;
          expected_parity_next = response_parity;
          parity_known_next = 1'b1;
          count_held_next = 1'b0;
        end
        COMMAND_WRITE: begin
          copy_data_hi_next = command_data[63:32];
          copy_index_next = copy_index + 1'b1;
        end
        default: copy_data_lo_next = response_data[31:0];
      endcase
    end

    parity_match = !parity_known_next || status_word[STATUS_PARITY] == expected_parity_next;
    if (status_take) begin
      status_done_next = status_done_next || status_word[STATUS_DONE];
      status_copy_overflow_next = status_copy_overflow_next || status_word[STATUS_COPY_OVERFLOW];
      status_segment_overflow_next = status_segment_overflow_next || status_word[STATUS_SEGMENT_OVERFLOW];
      status_source_error_next = status_source_error_next || status_word[STATUS_SOURCE_ERROR];
      if (parity_match) begin
        status_busy_next = status_word[STATUS_BUSY];
        if (!count_held_next) begin
          band_count_next = status_word[15:0];
        end
        expected_parity_next = status_word[STATUS_PARITY];
        parity_known_next = 1'b1;
      end
    end

    // A core reset ends the frame and forgets its parity. BAND_COUNT keeps
    // the count of that frame until the next START: the reset core's words
    // give BUSY and the parity, but their count is not the frame's.
    if (!core_ready) begin
      status_busy_next = 1'b0;
      parity_known_next = 1'b0;
      count_held_next = 1'b1;
    end
  end

  always_comb begin
    case (decode_index)
      REGISTER_ID: read_value = IDENTITY;
      REGISTER_STATUS: read_value = {27'd0, status_source_error_next, status_segment_overflow_next,
                                     status_copy_overflow_next, status_done_next, status_busy_next};
      REGISTER_FRAME_BANDS: read_value = {16'd0, frame_bands_next};
      REGISTER_COPY_COUNT: read_value = {23'd0, copy_count_next};
      REGISTER_COPY_INDEX: read_value = {24'd0, copy_index_next};
      REGISTER_COPY_DATA_LO: read_value = copy_data_lo_next;
      REGISTER_BAND_COUNT: read_value = {16'd0, band_count_next};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      // an access taken while the reset releases waits, then is served
      phase <= (hready ? address_phase : holding) ? PHASE_HOLD : PHASE_IDLE;
      hreadyout <= !(hready ? address_phase : holding);
      hresp <= 1'b0;
      commit <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_copy_overflow <= 1'b0;
      status_segment_overflow <= 1'b0;
      status_source_error <= 1'b0;
      band_count <= '0;
      frame_bands <= '0;
      copy_count <= '0;
      copy_index <= '0;
      copy_data_lo <= '0;
      copy_data_hi <= '0;
      expected_parity <= 1'b0;
      parity_known <= 1'b0;
      count_held <= 1'b0;
    end else begin
      phase <= phase_next;
      hreadyout <= hreadyout_next;
      hresp <= hresp_next;
      commit <= commit_next;
      status_busy <= status_busy_next;
      status_done <= status_done_next;
      status_copy_overflow <= status_copy_overflow_next;
      status_segment_overflow <= status_segment_overflow_next;
      status_source_error <= status_source_error_next;
      band_count <= band_count_next;
      frame_bands <= frame_bands_next;
      copy_count <= copy_count_next;
      copy_index <= copy_index_next;
      copy_data_lo <= copy_data_lo_next;
      copy_data_hi <= copy_data_hi_next;
      expected_parity <= expected_parity_next;
      parity_known <= parity_known_next;
      count_held <= count_held_next;
    end
  end

  // handshake ends
  always_ff @(posedge hclk) begin
    if (!reset_n || !core_ready) begin
      command_request <= 1'b0;
    end else begin
      command_request <= request_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (!reset_n || !core_ready || !status_request_seen) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
    end
  end

  // held command data and read data
  always_ff @(posedge hclk) begin
    if (load_start) begin
      command_kind <= COMMAND_START;
      command_bands <= frame_bands;
      command_copies <= copy_count;
    end
    if (load_write || load_read) begin
      command_kind <= load_write ? COMMAND_WRITE : COMMAND_READ;
      command_index <= copy_index;
      command_data <= {hwdata, copy_data_lo};
    end
    if (read_load) begin
      hrdata <= response_data[63:32];
    end else if ((address_phase || holding) && outcome == OUTCOME_READ) begin
      hrdata <= read_value;
    end
  end

endmodule

module top_control
  import top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bus_ready,
  input  logic                   command_request,
  input  logic [1:0]             command_kind,
  input  logic [15:0]            command_bands,
  input  logic [8:0]             command_copies,
  input  logic [7:0]             command_index,
  input  logic [63:0]            command_data,
  output logic                   command_acknowledge,
  output logic                   response_refused,
  output logic                   response_parity,
  output logic [63:0]            response_data,
  output logic                   status_request,
  output logic [STATUS_BITS-1:0] status_word,
  input  logic                   status_acknowledge,
  output logic                   frame_start,
  output logic [15:0]            frame_bands,
  input  logic                   band_taken,
  output logic                   cfg_start,
  output logic [15:0]            cfg_bands,
  output logic [8:0]             cfg_copy_count,
  output logic                   cfg_table_write,
  output logic                   cfg_table_read,
  output logic [7:0]             cfg_table_index,
  output logic [63:0]            cfg_table_wdata,
  input  logic                   sts_table_done,
  input  logic [63:0]            sts_table_rdata,
  input  logic                   sts_busy,
  input  logic                   sts_copy_overflow,
  input  logic                   sts_segment_overflow,
  input  logic                   sts_source_error
);

  // tile fetch status port registers
  logic        table_done;
  logic [63:0] table_rdata;
  logic        fetch_busy;
  logic [2:0]  fetch_events;

  always_ff @(posedge clk) begin
    table_done <= sts_table_done;
    table_rdata <= sts_table_rdata;
    fetch_busy <= sts_busy;
    fetch_events <= {sts_source_error, sts_segment_overflow, sts_copy_overflow};
  end

  // handshake ends are cleared while either reset is asserted
  logic clear;
  logic request_seen;
  logic status_acknowledge_seen;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (command_request),
    .data_out (request_seen)
  );

  sync_cell u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  assign clear = !rst_n || !bus_ready;

  // commands
  logic frame_busy;
  logic frame_busy_next;
  logic parity;
  logic parity_next;
  logic table_active;
  logic accept;
  logic refused;
  logic start_go;
  logic table_go;
  logic frame_done;

  assign accept = request_seen && !command_acknowledge && !table_active && !clear;
  assign refused = frame_busy || fetch_busy;
  assign start_go = accept && !refused && command_kind == COMMAND_START;
  assign table_go = accept && !refused && command_kind != COMMAND_START;

  always_ff @(posedge clk) begin
    if (clear || !request_seen) begin
      command_acknowledge <= 1'b0;
    end else if ((accept && (refused || command_kind == COMMAND_START)) || (table_active && table_done)) begin
      command_acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_active <= 1'b0;
      cfg_start <= 1'b0;
      frame_start <= 1'b0;
      cfg_table_write <= 1'b0;
      cfg_table_read <= 1'b0;
    end else begin
      if (table_go) begin
        table_active <= 1'b1;
      end else if (table_done) begin
        table_active <= 1'b0;
      end
      cfg_start <= start_go;
      frame_start <= start_go;
      cfg_table_write <= table_go && command_kind == COMMAND_WRITE;
      cfg_table_read <= table_go && command_kind == COMMAND_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      response_refused <= refused;
      response_parity <= parity_next;
    end
    if (table_active && table_done) begin
      response_data <= table_rdata;
    end
    if (start_go) begin
      cfg_bands <= command_bands;
      cfg_copy_count <= command_copies;
      frame_bands <= command_bands;
    end
    if (table_go) begin
      cfg_table_index <= command_index;
      cfg_table_wdata <= command_data;
    end
  end

  // frame and band count
  logic [15:0] band_count;
  logic [15:0] band_count_next;
  logic [15:0] bands_minus_one;
  logic        final_band;

  assign frame_done = band_taken && final_band;
  assign frame_busy_next = start_go || (frame_busy && !frame_done);
  assign parity_next = parity ^ start_go;
  assign band_count_next = start_go ? '0 : band_count + 16'(band_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      parity <= 1'b0;
      band_count <= '0;
    end else begin
      frame_busy <= frame_busy_next;
      parity <= parity_next;
      band_count <= band_count_next;
    end
  end

  always_ff @(posedge clk) begin
    bands_minus_one <= frame_bands - 16'd1;
    final_band <= band_count == bands_minus_one;
  end

  // status word, events gathered until the next capture
  logic [3:0] events;
  logic [3:0] events_pending;
  logic       capture;

  assign events = {fetch_events, frame_done};
  assign capture = !status_request && !status_acknowledge_seen && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_pending <= '0;
    end else if (capture) begin
      events_pending <= '0;
    end else begin
      events_pending <= events_pending | events;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      status_request <= 1'b0;
    end else if (capture) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      status_word <= {events_pending | events, parity_next, frame_busy_next, band_count_next};
    end
  end

endmodule

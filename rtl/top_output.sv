module top_output
  import top_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     column_valid,
  input  logic                     column_last,
  input  logic [16*LINE_UNITS-1:0] column_data,
  output logic [127:0]             exp_data,
  output logic                     exp_valid,
  input  logic                     exp_ready,
  output logic                     exp_last,
  output logic                     beat_taken,
  output logic                     band_taken
);

  localparam int COLUMN_BITS = 16 * LINE_UNITS;
  localparam int GRANULE = pack_granule(LINE_UNITS);
  localparam int SLOTS = pack_slots(LINE_UNITS);
  localparam int COLUMN_UNITS = column_units(LINE_UNITS);
  localparam int PACK_BITS = (SLOTS - 1 + COLUMN_UNITS) * GRANULE;
  localparam int FILL_BITS = $clog2(SLOTS + COLUMN_UNITS);
  localparam int ARRAY_DEPTH = OUTPUT_BEATS - 1;
  localparam int POINTER_BITS = $clog2(ARRAY_DEPTH);
  localparam int COUNT_BITS = $clog2(ARRAY_DEPTH + 1);

  // packer
  logic [PACK_BITS-1:0] pack;
  logic [PACK_BITS-1:0] pack_next;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] remainder;
  logic                 pack_last;
  logic                 emit;

  assign emit = fill >= FILL_BITS'(SLOTS);
  assign remainder = emit ? fill - FILL_BITS'(SLOTS) : fill;

  always_comb begin
    pack_next = emit ? pack >> 128 : pack;
    if (column_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (remainder == FILL_BITS'(slot)) begin
          pack_next[slot*GRANULE +: COLUMN_BITS] = column_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pack <= pack_next;
  end

  // a band ends on a beat boundary, so its last beat leaves the pack empty
  logic beat_last;

  assign beat_last = pack_last && fill == FILL_BITS'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      pack_last <= 1'b0;
    end else begin
      fill <= column_valid ? remainder + FILL_BITS'(COLUMN_UNITS) : remainder;
      pack_last <= (column_valid && column_last) || (pack_last && !beat_last);
    end
  end

  // output fifo, array plus output register
  // every beat is written into the array, so exp_ready reaches only the pointers and the output register
  logic [128:0]            entries [ARRAY_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    output_free;
  logic                    through;
  logic                    array_read;

  assign output_free = !exp_valid || exp_ready;
  assign through = count == '0;
  assign array_read = output_free && (!through || emit);

  always_ff @(posedge clk) begin
    if (emit) begin
      entries[write_pointer] <= {beat_last, pack[127:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      exp_valid <= 1'b0;
    end else begin
      if (emit) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (array_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(emit) - COUNT_BITS'(array_read);
      if (output_free) begin
        exp_valid <= !through || emit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (array_read) begin
      exp_data <= through ? pack[127:0] : entries[read_pointer][127:0];
    end
  end

  // exp_last is reset so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_last <= 1'b0;
    end else if (array_read) begin
      exp_last <= through ? beat_last : entries[read_pointer][128];
    end
  end

  // taken beats, registered for the flow controller and the band count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      band_taken <= 1'b0;
    end else begin
      beat_taken <= exp_valid && exp_ready;
      band_taken <= exp_valid && exp_ready && exp_last;
    end
  end

endmodule

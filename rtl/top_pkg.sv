package top_pkg;

  // output buffering in beats, a power of two in the array plus the output register
  localparam int OUTPUT_BEATS = 9;

  // register block commands
  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;

  // status word fields
  localparam int STATUS_BUSY = 16;
  localparam int STATUS_PARITY = 17;
  localparam int STATUS_DONE = 18;
  localparam int STATUS_COPY_OVERFLOW = 19;
  localparam int STATUS_SEGMENT_OVERFLOW = 20;
  localparam int STATUS_SOURCE_ERROR = 21;
  localparam int STATUS_BITS = 22;

  // packer geometry: a column is 16U bits, a beat 128
  function automatic int pack_granule(input int units);
    int a;
    int b;
    int r;
    a = 16 * units;
    b = 128;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic int pack_slots(input int units);
    return 128 / pack_granule(units);
  endfunction

  function automatic int column_units(input int units);
    return 16 * units / pack_granule(units);
  endfunction

endpackage

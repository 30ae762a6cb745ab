package tb_pkg;

  // line units of the cases, 8 unless the bench is built for another size
`ifdef BENCH_LINE_UNITS
  localparam int UNITS = `BENCH_LINE_UNITS;
`else
  localparam int UNITS = 8;
`endif
  localparam int TILES = 32;
  localparam int TILE_BEATS = 8 * UNITS + 1;
  localparam int SOURCE_BEATS_PER_BAND = TILES * TILE_BEATS;
  localparam int BEATS_PER_BAND = 512 * UNITS;
  localparam int PIXELS_PER_BAND = 4 * UNITS * 4096;
  localparam int BAND_STEPS = 4096 + 8 * UNITS + 4;
  localparam int MAX_BANDS = 4;
  localparam int MAX_SOURCE_BEATS = MAX_BANDS * SOURCE_BEATS_PER_BAND;
  localparam int MAX_EXPOSURE_BEATS = MAX_BANDS * BEATS_PER_BAND;

  localparam realtime HCLK_PERIOD = 2.0ns;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_BANDS = 12'h00C;
  localparam logic [11:0] COPY_COUNT = 12'h010;
  localparam logic [11:0] COPY_INDEX = 12'h014;
  localparam logic [11:0] COPY_DATA_LO = 12'h018;
  localparam logic [11:0] COPY_DATA_HI = 12'h01C;
  localparam logic [11:0] BAND_COUNT = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4752_0001 | (32'(UNITS) << 8);

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] COPY_OVERFLOW = 32'h04;
  localparam logic [31:0] SEGMENT_OVERFLOW = 32'h08;
  localparam logic [31:0] SOURCE_ERROR = 32'h10;
  localparam logic [31:0] STATUS_FLAGS = DONE | COPY_OVERFLOW | SEGMENT_OVERFLOW | SOURCE_ERROR;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // core edges from the fall of rst_n until src_tready and exp_valid must be low
  localparam int CORE_RESET_EDGES = 7;

  // an access in the first cycle after a bus reset is held until the block
  // leaves reset on the 4th hclk edge after the rise, and completes on the
  // next edge.
  localparam int BUS_RELEASE_WAITS = 4;

  // bus edges from the fall of hresetn until the block must be in reset
  localparam int BUS_RESET_EDGES = 3;

  // exposure beats of a band still to leave when the paced source lets the
  // next band in, late enough that every lane but the last has ended the band
  // (32 columns)
  localparam int HOLD_BEATS = 4 * UNITS;

  // beats taken before a reset cuts a running one-band frame. they scale with
  // the band, because a fixed 1500 left too few beats at U = 3 for the bus
  // checks that follow the reset.
  localparam int RESET_BEATS = 1500 * UNITS / 8;
  localparam int OVERLAP_BEATS = 100 * UNITS;

  // bus cycles in which a register access must complete
  localparam int AHB_TIMEOUT = 400;

endpackage

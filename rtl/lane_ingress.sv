module lane_ingress
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 link_valid,
  input  logic [1:0]                           link_kind,
  input  logic                                 tile_free,
  output logic [LINE_UNITS-1:0]                descriptor_write,
  output logic [1:0]                           write_slot,
  output logic                                 even_write,
  output logic [6:0]                           even_address,
  output logic                                 odd_write,
  output logic [6:0]                           odd_address,
  output logic                                 tile_done,
  output logic [lane_slots(LINE_UNITS)-1:0]    slot_full,
  output logic                                 link_credit
);

  localparam int SLOTS = lane_slots(LINE_UNITS);
  localparam int ROW_WORDS = TILE_WORDS * lane_rows(LINE_UNITS);
  localparam int EVEN_WORDS = SLOTS * TILE_WORDS * (LINE_UNITS + 1);
  localparam int ODD_WORDS = SLOTS * TILE_WORDS * LINE_UNITS;
  localparam int TILE_LINK_WORDS = tile_link_words(LINE_UNITS);
  localparam int INDEX_BITS = $clog2(LINE_UNITS);
  localparam int ROW_BITS = $clog2(ROW_WORDS);
  localparam int CREDIT_BITS = $clog2(2 * TILE_LINK_WORDS + 1);

  // word positions within the tile
  logic                  descriptor_arrives;
  logic                  row_arrives;
  logic [INDEX_BITS-1:0] descriptor_index;
  logic [ROW_BITS-1:0]   row_word;

  assign descriptor_arrives = link_valid && link_kind == KIND_DESCRIPTOR;
  assign row_arrives = link_valid && link_kind == KIND_ROW;

  // rows alternate between the two register files, four words a row
  assign even_write = row_arrives && !row_word[2];
  assign odd_write = row_arrives && row_word[2];
  assign tile_done = row_arrives && row_word == ROW_BITS'(ROW_WORDS - 1);

  always_comb begin
    for (int unit = 0; unit < LINE_UNITS; unit++) begin
      descriptor_write[unit] = descriptor_arrives && descriptor_index == INDEX_BITS'(unit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_index <= '0;
      row_word <= '0;
      write_slot <= 2'd0;
      even_address <= 7'd0;
      odd_address <= 7'd0;
    end else begin
      if (descriptor_arrives) begin
        descriptor_index <= (descriptor_index == INDEX_BITS'(LINE_UNITS - 1)) ? '0 : descriptor_index + 1'b1;
      end
      if (row_arrives) begin
        row_word <= tile_done ? '0 : row_word + 1'b1;
      end
      if (tile_done) begin
        write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
      end
      if (even_write) begin
        even_address <= (even_address == 7'(EVEN_WORDS - 1)) ? 7'd0 : even_address + 7'd1;
      end
      if (odd_write) begin
        odd_address <= (odd_address == 7'(ODD_WORDS - 1)) ? 7'd0 : odd_address + 7'd1;
      end
    end
  end

  // slots that hold a whole tile, freed in the order they were filled
  logic [1:0] head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      head_slot <= 2'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (tile_done && write_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (tile_free && head_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
      if (tile_free) begin
        head_slot <= (head_slot == 2'(SLOTS - 1)) ? 2'd0 : head_slot + 2'd1;
      end
    end
  end

  // credit return, one a cycle
  logic [CREDIT_BITS-1:0] credits_due;
  logic                   credit_now;

  assign credit_now = credits_due != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due <= '0;
      link_credit <= 1'b0;
    end else begin
      credits_due <= credits_due - CREDIT_BITS'(credit_now) + (tile_free ? CREDIT_BITS'(TILE_LINK_WORDS) : '0);
      link_credit <= credit_now;
    end
  end

endmodule

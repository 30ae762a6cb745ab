module lane_row
  import grs_pkg::*;
#(
  parameter int LOAD_LEAD = 1
) (
  input  logic                       clk,
  input  logic                       shift,
  input  logic                       load,
  input  logic                       prime,
  input  logic [63:0]                word,
  output logic [2*DRAIN_STEPS+2:0]   window
);

  // a word enters where its column 0 is needed LOAD_LEAD pixels later
  localparam int LOAD_AT = 2 * DRAIN_STEPS + 2 * LOAD_LEAD;
  localparam int WIDTH = LOAD_AT + 64;

  logic [WIDTH-1:0] bits;
  logic [WIDTH-1:0] shifted;

  assign shifted = {2'b00, bits[WIDTH-1:2]};

  // the top fills with zeros, which gives column 8192
  always_ff @(posedge clk) begin
    if (prime) begin
      bits[63:0] <= word;
    end else if (shift) begin
      if (load) begin
        bits <= {word, shifted[LOAD_AT-1:0]};
      end else begin
        bits <= shifted;
      end
    end
  end

  assign window = bits[2*DRAIN_STEPS+2:0];

endmodule

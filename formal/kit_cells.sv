// The kit's clock gate cell, with its clock passed straight through: under
// the proofs' single clock a register behind a gate loads in every cycle.
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

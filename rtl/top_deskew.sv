module top_deskew
  import grs_pkg::*;
#(
  parameter int LINE_UNITS = 8
) (
  input  logic                     clk,
  input  logic                     step_enable,
  input  logic [3:0][4*LINE_UNITS-1:0] pix_data,
  output logic [16*LINE_UNITS-1:0] column_data
);

  // unit (k, j) reaches the common column step after 8U + 4 - s0(k, j) steps, plus its port register
  for (genvar k = 0; k < 4; k++) begin : g_lane
    for (genvar j = 0; j < LINE_UNITS; j++) begin : g_unit
      localparam int DEPTH = 8 * LINE_UNITS + 5 - start_step(LINE_UNITS, k, j);

      logic [3:0] stages [DEPTH];

      always_ff @(posedge clk) begin
        if (step_enable) begin
          stages[0] <= pix_data[k][4*j +: 4];
          for (int stage = 1; stage < DEPTH; stage++) begin
            stages[stage] <= stages[stage-1];
          end
        end
      end

      assign column_data[4*(LINE_UNITS*k+j) +: 4] = stages[DEPTH-1];
    end
  end

endmodule

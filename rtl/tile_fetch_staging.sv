module tile_fetch_staging (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               rst_n,
  input  logic               write_valid,
  input  logic [8:0]         write_row,
  input  logic [255:0]       write_data,
  input  logic [3:0]         request,
  input  logic [3:0][2:0]    request_bank,
  input  logic [3:0][7:0]    request_address,
  output logic [3:0]         grant,
  output logic [7:0][63:0]   read_data
);

  // rotating reader priority
  logic [1:0] first_reader;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_reader <= '0;
    end else begin
      first_reader <= first_reader + 2'd1;
    end
  end

  // reader grants
  // the writer owns the whole bank group of its row, so a reader on that
  // group loses. among readers on one bank the first in rotation wins.
  logic [3:0] write_blocks;
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_blocks[k] = write_valid & (request_bank[k][2] == write_row[0]);
      for (int i = 0; i < 4; i++) begin
        ahead[k][i] = (2'(i - first_reader) < 2'(k - first_reader));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      grant[k] = request[k] & !write_blocks[k];
      for (int i = 0; i < 4; i++) begin
        if (i != k) begin
          if (request[i] & ahead[k][i] & (request_bank[i] == request_bank[k])) begin
            grant[k] = 1'b0;
          end
        end
      end
    end
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       write_hit;
    logic       read_hit;
    logic [7:0] read_address;
    logic [7:0] address;

    assign write_hit = write_valid & (write_row[0] == (b >= 4));

    always_comb begin
      read_hit = 1'b0;
      read_address = '0;
      for (int k = 0; k < 4; k++) begin
        if (grant[k] & (request_bank[k] == 3'(b))) begin
          read_hit = 1'b1;
          read_address = read_address | request_address[k];
        end
      end
    end

    assign address = write_hit ? write_row[8:1] : read_address;

    sram_256x64 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (write_hit | read_hit),
      .write      (write_hit),
      .address    (address),
      .write_data (write_data[64 * (b % 4) +: 64]),
      .read_data  (read_data[b])
    );
  end

endmodule

module top_error_row
  import grs_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        step_enable,
  input  logic        step_column,
  input  logic        step_residual,
  input  logic        step_band_end,
  input  logic [11:0] err_out_data,
  output logic [11:0] err_in_data,
  output logic        err_in_valid
);

  localparam int WORD_BITS = 8 * RESIDUAL_BITS;

  // lane 3 residuals travel west in three stages
  logic [11:0] east_data;
  logic        east_valid;
  logic [11:0] middle_data;
  logic        middle_valid;
  logic [11:0] west_data;
  logic        west_valid;

  always_ff @(posedge clk) begin
    east_data <= err_out_data;
    middle_data <= east_data;
    west_data <= middle_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      middle_valid <= 1'b0;
      west_valid <= 1'b0;
    end else begin
      east_valid <= step_enable && step_column;
      middle_valid <= east_valid;
      west_valid <= middle_valid;
    end
  end

  // word assembly, pixel 8w + i in bits 12i + 11 to 12i
  logic [WORD_BITS-1:0] write_word;
  logic [11:0]          write_pixel;
  logic                 write_go;
  logic                 write_bank;

  assign write_go = west_valid && write_pixel[2:0] == 3'd7;
  assign write_bank = write_pixel[3];

  always_ff @(posedge clk) begin
    if (west_valid) begin
      write_word <= {west_data, write_word[WORD_BITS-1:12]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      write_pixel <= '0;
    end else if (west_valid) begin
      write_pixel <= write_pixel + 1'b1;
    end
  end

  // prefetch, two words ahead of lane 0
  logic [WORD_BITS-1:0] current_word;
  logic                 current_valid;
  logic [2:0]           current_pixel;
  logic [WORD_BITS-1:0] next_word;
  logic                 next_valid;
  logic [8:0]           read_word;
  logic                 read_wanted;
  logic                 read_go;
  logic                 read_issued;
  logic                 read_returned;
  logic                 read_bank_issued;
  logic                 read_bank_returned;
  logic                 consume;
  logic                 refill;
  logic [127:0]         bank_read_data [2];

  assign consume = step_enable && step_residual;
  assign refill = next_valid && (!current_valid || (consume && current_pixel == 3'd7));
  assign read_wanted = !next_valid && !read_issued && !read_returned;

  // a write takes the bank first, the read waits a cycle
  assign read_go = read_wanted && !(write_go && write_bank == read_word[0]);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      read_word <= '0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      next_valid <= 1'b0;
      current_valid <= 1'b0;
      current_pixel <= '0;
    end else begin
      if (read_go) begin
        read_word <= read_word + 1'b1;
      end
      read_issued <= read_go;
      read_returned <= read_issued;
      if (read_returned) begin
        next_valid <= 1'b1;
      end else if (refill) begin
        next_valid <= 1'b0;
      end
      if (refill) begin
        current_valid <= 1'b1;
      end else if (consume && current_pixel == 3'd7) begin
        current_valid <= 1'b0;
      end
      if (consume) begin
        current_pixel <= current_pixel + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank_issued <= read_word[0];
    read_bank_returned <= read_bank_issued;
    if (read_returned) begin
      next_word <= bank_read_data[read_bank_returned][WORD_BITS-1:0];
    end
    if (refill) begin
      current_word <= next_word;
    end else if (consume) begin
      current_word <= current_word >> 12;
    end
  end

  // lane 0 port, a[x] is loaded with step x and held during step x + 1
  always_ff @(posedge clk) begin
    if (consume) begin
      err_in_data <= current_word[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      err_in_valid <= 1'b0;
    end else if (step_enable && step_band_end) begin
      err_in_valid <= 1'b1;
    end
  end

  // row store, word w in bank w mod 2 at address w / 2
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= (write_go && write_bank == bank[0]) || (read_go && read_word[0] == bank[0]);
        bank_write[bank] <= write_go && write_bank == bank[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] <= write_go && write_bank == bank[0] ? write_pixel[11:4] : read_word[8:1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data ({32'd0, write_word}),
      .read_data  (bank_read_data[bank])
    );
  end

endmodule

// Reference window fill
module ref_fill (
  input  logic         clk,
  input  logic         gates_open,
  input  logic         rst_n,

  input  logic         clear,
  input  logic         take,
  input  logic         fill_buf,
  input  logic         high_half,
  input  logic [127:0] beat,

  output logic         wr_en,
  output logic         wr_buf,
  output logic [1:0]   wr_bank,
  output logic [5:0]   wr_addr,
  output logic [255:0] wr_data
);

  // Gate the low half on its beat, the write word on the high beat, and the
  // position on the high beat or a clear
  logic low_clk;
  logic write_clk;
  logic block_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (take && !high_half),
    .test_enable (gates_open),
    .gated_clk   (low_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take && high_half),
    .test_enable (gates_open),
    .gated_clk   (write_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || (take && high_half)),
    .test_enable (gates_open),
    .gated_clk   (block_clk)
  );

  // Block raster position of the next word
  logic [4:0] block_x;
  logic [3:0] block_y;

  always_ff @(posedge block_clk) begin
    if (!rst_n || clear) begin
      block_x <= '0;
    end else if (block_x == 5'd19) begin
      block_x <= '0;
    end else begin
      block_x <= block_x + 5'd1;
    end
  end

  // Keep the row's hold, which is only the carry into its increment
  always_ff @(posedge block_clk) begin
    if (!rst_n || clear) begin
      block_y <= '0;
    end else if (take) begin
      if (high_half) begin
        if (block_x == 5'd19) begin
          block_y <= (block_y == 4'd11) ? 4'd0 : block_y + 4'd1;
        end
      end
    end
  end

  // Hold the low half until its partner arrives
  logic [127:0] low_half;

  always_ff @(posedge low_clk) begin
    low_half <= beat;
  end

  // Bank and word of block (bx, by)
  // Bank (bx mod 2) + 2 (by mod 2) holds the block at word 10 (by div 2) + bx div 2.
  logic [5:0] word;

  assign word = {block_y[3:1], 3'b000} + {2'b00, block_y[3:1], 1'b0} + {2'b00, block_x[4:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= take && high_half && !clear;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_buf  <= fill_buf;
    wr_bank <= {block_y[0], block_x[0]};
    wr_addr <= word;
    wr_data <= {beat, low_half};
  end

endmodule

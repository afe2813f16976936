// Motion field buffer
module motion_buf (
  input  logic        clk,
  input  logic        gates_open,
  input  logic        rst_n,

  input  logic        wr_take,
  input  logic        wr_buf,
  input  logic [4:0]  wr_beat,
  input  logic [27:0] wr_data,

  input  logic [1:0]  first_read,

  input  logic        pix_take,
  input  logic        pix_buf,
  input  logic [5:0]  pix_col,
  input  logic [4:0]  pix_row,
  input  logic        macro_test,

  output logic [9:0]  mv_x,
  output logic [9:0]  mv_y,
  output logic [7:0]  mv_conf
);

  // Register the field write
  logic        write_q;
  logic        write_buf_q;
  logic [4:0]  write_addr_q;
  logic [27:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= wr_take;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_take),
    .test_enable (gates_open),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_buf_q  <= wr_buf;
    write_addr_q <= wr_beat;
    write_data_q <= wr_data;
  end

  // Read one run ahead
  // At the first pixel of each run of eight, the vector of the next run is
  // read, so that it waits in the macro's output register. The last run of a
  // tile reads nothing, since the next tile's first vector is read on the other
  // macro once its field is complete.
  logic       run_start;
  logic       run_last;
  logic [4:0] run_next;
  logic [1:0] next_block_row;

  assign run_start      = (pix_col[2:0] == 3'd0);
  assign run_last       = (pix_col == 6'd56) && (pix_row == 5'd31);
  assign next_block_row = pix_row[4:3] + {1'b0, &pix_row[2:0]};
  assign run_next       = (pix_col[5:3] == 3'd7) ? {next_block_row, 3'd0}
                                                 : {pix_row[4:3], pix_col[5:3] + 3'd1};

  logic [1:0] read_q;
  logic [4:0] read_addr_q [2];
  logic       read_clk;

  // Gate the read addresses on a first read or a run start
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((first_read != 2'b00) || (pix_take && run_start)),
    .test_enable (gates_open),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (!rst_n) begin
        read_q[macro] <= 1'b0;
      end else begin
        read_q[macro] <= first_read[macro]
                       || (pix_take && run_start && !run_last && (pix_buf == 1'(macro)));
      end
    end
  end

  // Keep each address's hold, since it loads only for its own macro. Two
  // gates would cost about as much as the ten muxes.
  always_ff @(posedge read_clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (first_read[macro]) begin
        read_addr_q[macro] <= '0;
      end else if (pix_take && run_start && (pix_buf == 1'(macro))) begin
        read_addr_q[macro] <= run_next;
      end
    end
  end

  // Two macros, one per tile parity
  logic [27:0] read_data [2];

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic       write_here;
    logic [5:0] address;

    assign write_here = write_q && (write_buf_q == 1'(macro));
    assign address    = {1'b0, write_here ? write_addr_q : read_addr_q[macro]};

    ram_64x28 #(.KEY(28'(zblend_pkg::macro_key(8 + macro)))) u_ram (
      .clk    (clk),
      .ce     (write_here || read_q[macro]),
      .we     (write_here),
      .addr   (address),
      .wdata  (write_data_q),
      .bypass (macro_test),
      .rdata  (read_data[macro])
    );
  end

  // Load the vector at the first pixel of each run
  logic vector_clk;

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (pix_take && run_start),
    .test_enable (gates_open),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    mv_x    <= read_data[pix_buf][9:0];
    mv_y    <= read_data[pix_buf][19:10];
    mv_conf <= read_data[pix_buf][27:20];
  end

`ifndef SYNTHESIS
  // Simulation checks start at the first reset, since a netlist or a random
  // start state holds any value before it.
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // A write and a read never meet on one macro, while the gates follow their
  // enables
  always @(posedge clk) begin
    if (rst_n && checks_on && !gates_open) begin
      assert (!(write_q && read_q[write_buf_q]));
    end
  end
`endif

endmodule

// Reference buffer
module ref_buf (
  input  logic              clk,
  input  logic              gates_open,
  input  logic              rst_n,
  input  logic              wr_en,
  input  logic              wr_buf,
  input  logic [1:0]        wr_bank,
  input  logic [5:0]        wr_addr,
  // Bits 255:240 of a word are zero by format and are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]      wr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              rd_valid,
  input  logic              rd_buf,
  input  logic [6:0]        rd_xi,
  input  logic [5:0]        rd_yi,
  input  logic              macro_test,
  output logic [3:0][239:0] bank_word
);

  // Locate the footprint's blocks
  // The footprint covers block columns bx0 and bx0 + 1 with bx0 = (xi - 1) >> 2.
  // The even one of the two sits at word column (xi + 3) >> 3 and the odd one
  // at (xi - 1) >> 3. Rows follow the same rule.
  logic [3:0] column_word [2];
  logic [2:0] row_word [2];

  assign column_word[0] = 4'((rd_xi + 7'd3) >> 3);
  assign column_word[1] = 4'((rd_xi - 7'd1) >> 3);
  assign row_word[0] = 3'((rd_yi + 6'd3) >> 3);
  assign row_word[1] = 3'((rd_yi - 6'd1) >> 3);

  // Form each bank's word address
  // A block past the window's last column or row gives a word above 59. Its
  // data is never selected, so the address is left to wrap.
  logic [6:0] read_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_word[bank] = {row_word[bank / 2], 3'b000}
                      + {3'b000, row_word[bank / 2], 1'b0}
                      + {3'b000, column_word[bank % 2]};
    end
  end

  // Decode the macros that take part this cycle
  // Macro m is buffer m / 4, bank m % 4.
  logic [7:0] write_hit;
  logic [7:0] read_hit;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      write_hit[macro] = wr_en && (wr_buf == (macro >= 4)) && (wr_bank == 2'(macro % 4));
      read_hit[macro] = rd_valid && (rd_buf == (macro >= 4));
    end
  end

  // Register the macro inputs beside the macros
  logic [5:0]   address_q [8];
  logic [7:0]   enable_q;
  logic [7:0]   write_q;
  logic [239:0] write_data_q;
  logic         buffer_q;
  logic         buffer_q2;

  // Clock the address and write data only for an access
  // The write data is loaded on reads as well. A fill beat taken during a
  // clear changes wr_data without a write, and a later read must still see the
  // data pins that a free clock would give.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (wr_en || rd_valid),
    .test_enable (gates_open),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    for (int macro = 0; macro < 8; macro++) begin
      if (write_hit[macro])
        address_q[macro] <= wr_addr;
      else
        address_q[macro] <= read_word[macro % 4][5:0];
    end
    write_data_q <= wr_data[239:0];
  end

  always_ff @(posedge clk) begin
    buffer_q <= rd_buf;
    buffer_q2 <= buffer_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      enable_q <= write_hit | read_hit;
      write_q <= write_hit;
    end
  end

  // Instantiate buffers A and B
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data [8];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar macro = 0; macro < 8; macro++) begin : g_ram
    ram_64x256 #(.KEY(zblend_pkg::macro_key(macro))) u_ram (
      .clk    (clk),
      .ce     (enable_q[macro]),
      .we     (write_q[macro]),
      .addr   (address_q[macro]),
      .wdata  ({16'h0000, write_data_q}),
      .bypass (macro_test),
      .rdata  (read_data[macro])
    );
  end

  // Select buffer A or B
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (buffer_q2)
        bank_word[bank] = read_data[bank + 4][239:0];
      else
        bank_word[bank] = read_data[bank][239:0];
    end
  end

`ifndef SYNTHESIS
  // Simulation checks start at the first reset, since a netlist or a random
  // start state holds any value before it.
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Check the caller's promises
  // A write into the buffer being read would take its macro's port. The
  // promises hold only while the gates follow their enables.
  write_apart_from_read: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on || gates_open)
    !(wr_en && rd_valid && (wr_buf == rd_buf))
  );

  read_inside_window: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on || gates_open)
    rd_valid |-> (rd_xi >= 7'd1 && rd_xi <= 7'd77 && rd_yi >= 6'd1 && rd_yi <= 6'd45)
  );
`endif

endmodule

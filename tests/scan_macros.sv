// SRAM macros as scan capture sees them

// Read unknown data, since no scan load sets the macro contents
// The behavioural models keep what the shift writes into them, which would
// give known read data and hide a bypass that stays off.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign rd_out = 'x;

endmodule

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign rd_out = 'x;

endmodule

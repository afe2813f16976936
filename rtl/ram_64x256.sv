// Reference buffer macro wrapper
module ram_64x256 #(
  parameter logic [255:0] KEY = '0
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  input  logic         bypass,
  output logic [255:0] rdata
);

  logic [255:0] macro_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  // Build the test word from the macro's own pins
  // Each wrapper has its own KEY, so that the words of two macros differ even
  // when their pins are equal, and a stuck select behind them shows.
  logic [7:0]   pins;
  logic [255:0] test_word;

  assign pins = {we, ce, addr};

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      test_word[i] = wdata[i] ^ pins[i % 8] ^ KEY[i];
    end
  end

  // Read the test word in place of the macro in scan capture
  assign rdata = bypass ? test_word : macro_data;

endmodule

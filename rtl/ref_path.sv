// Reference path
module ref_path #(
  parameter int COEF_PHASES = 32
) (
  input  logic                      clk,
  input  logic                      gates_open,
  input  logic                      rst_n,
  input  logic                      wr_en,
  input  logic                      wr_buf,
  input  logic [1:0]                wr_bank,
  input  logic [5:0]                wr_addr,
  input  logic [255:0]              wr_data,
  input  logic                      rd_valid,
  input  logic                      rd_buf,
  input  logic [6:0]                rd_xi,
  input  logic [5:0]                rd_fx,
  input  logic [5:0]                rd_yi,
  input  logic [5:0]                rd_fy,
  input  logic [COEF_PHASES*32-1:0] coef,
  input  logic                      macro_test,
  output logic [9:0]                ref_y,
  output logic [9:0]                ref_cb,
  output logic [9:0]                ref_cr
);

  // Carry the valid bit beside the pipeline
  // Bit k belongs to the stage loaded at edge n + k, and rd_valid is stage n+2.
  logic [9:3] valid;
  logic       valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || rd_valid || |valid),
    .test_enable (gates_open),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:3], rd_valid};
    end
  end

  logic [3:0][239:0] bank_word;
  logic [159:0]      win_luma;
  logic [39:0]       win_cb;
  logic [39:0]       win_cr;

  // Read the four banks of the pixel's buffer
  ref_buf u_ref_buf (
    .clk        (clk),
    .gates_open (gates_open),
    .rst_n      (rst_n),
    .wr_en      (wr_en),
    .wr_buf     (wr_buf),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_buf     (rd_buf),
    .rd_xi      (rd_xi),
    .rd_yi      (rd_yi),
    .macro_test (macro_test),
    .bank_word  (bank_word)
  );

  // Select the window
  win_xbar u_win_xbar (
    .clk        (clk),
    .gates_open (gates_open),
    .valid      ({valid[5:3], rd_valid}),
    .rd_xi_low  (rd_xi[2:0]),
    .rd_yi_low  (rd_yi[2:0]),
    .bank_word  (bank_word),
    .win_luma   (win_luma),
    .win_cb     (win_cb),
    .win_cr     (win_cr)
  );

  // Filter luma
  luma_resamp #(.COEF_PHASES(COEF_PHASES)) u_luma_resamp (
    .clk        (clk),
    .gates_open (gates_open),
    .valid      ({valid, rd_valid}),
    .rd_fx      (rd_fx),
    .rd_fy      (rd_fy),
    .coef       (coef),
    .win_luma   (win_luma),
    .ref_y      (ref_y)
  );

  // Filter chroma at half the position
  // The chroma fraction is the luma position shifted right by one, so its top
  // bit is the parity of the integer part.
  chroma_resamp u_chroma_resamp (
    .clk        (clk),
    .gates_open (gates_open),
    .valid      ({valid, rd_valid}),
    .rd_fcx     ({rd_xi[0], rd_fx[5:1]}),
    .rd_fcy     ({rd_yi[0], rd_fy[5:1]}),
    .win_cb     (win_cb),
    .win_cr     (win_cr),
    .ref_cb     (ref_cb),
    .ref_cr     (ref_cr)
  );

endmodule

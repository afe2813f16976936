// Gain and recursive blend
module gain_blend (
  input  logic         clk,
  input  logic         gates_open,
  input  logic         rst_n,

  input  logic         act_bypass,
  input  logic [11:0]  act_gain_y,
  input  logic [11:0]  act_gain_cb,
  input  logic [11:0]  act_gain_cr,
  input  logic [127:0] act_weight,

  input  logic         pix_take,
  input  logic [19:0]  pix_data,
  input  logic         pix_col_odd,
  input  logic         pix_row_odd,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic [7:0]   mv_conf,

  input  logic [9:0]   ref_y,
  input  logic [9:0]   ref_cb,
  input  logic [9:0]   ref_cr,

  output logic         pix_out_valid,
  output logic [19:0]  pix_out_data,
  output logic         pix_out_user,
  output logic         pix_out_last
);

  // Pixel flags carried down the pipeline
  typedef struct packed {
    logic col_odd;
    logic row_odd;
    logic first;
    logic last;
  } pixel_flags_t;

  typedef struct packed {
    logic row_odd;
    logic first;
    logic last;
  } late_flags_t;

  // Valid bit of each stage, edges n to n+15
  logic [15:0] valid;
  logic        valid_clk;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || pix_take || |valid),
    .test_enable (gates_open),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:0], pix_take};
    end
  end

  // Edge n: current pixel
  logic [9:0]   luma_0;
  logic [9:0]   chroma_0;
  pixel_flags_t flags_0;
  logic         stage_0_clk;

  clock_gate u_stage_0_gate (
    .clk         (clk),
    .enable      (pix_take),
    .test_enable (gates_open),
    .gated_clk   (stage_0_clk)
  );

  always_ff @(posedge stage_0_clk) begin
    luma_0   <= pix_data[9:0];
    chroma_0 <= pix_data[19:10];
    flags_0  <= '{col_odd: pix_col_odd, row_odd: pix_row_odd, first: pix_first, last: pix_last};
  end

  // Edge n+1: gain products
  logic [21:0]        luma_product_1;
  logic signed [21:0] chroma_product_1;
  logic [7:0]         conf_1;
  pixel_flags_t       flags_1;
  logic [11:0]        chroma_gain;
  logic               stage_1_clk;

  assign chroma_gain = flags_0.col_odd ? act_gain_cr : act_gain_cb;

  clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (valid[0]),
    .test_enable (gates_open),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    luma_product_1   <= luma_0 * act_gain_y;
    chroma_product_1 <= $signed({1'b0, chroma_0} - 11'd512) * $signed({1'b0, chroma_gain});
    conf_1           <= mv_conf;
    flags_1          <= flags_0;
  end

  // Edge n+2: round and clamp the gained pixel
  logic [12:0]        luma_gained;
  logic signed [13:0] chroma_shifted;
  logic signed [13:0] chroma_gained;
  logic [9:0]         luma_2;
  logic [9:0]         chroma_2;

  assign luma_gained    = 13'((22'(luma_product_1) + 22'd512) >> 10);
  assign chroma_shifted = 14'((chroma_product_1 + 22'sd512) >>> 10);
  assign chroma_gained  = chroma_shifted + 14'sd512;

  typedef struct packed {
    logic [9:0]   luma;
    logic [9:0]   chroma;
    logic [7:0]   conf;
    pixel_flags_t flags;
  } delay_t;

  delay_t delay [2:10];

  always_comb begin
    if (luma_gained > 13'd1023) begin
      luma_2 = 10'd1023;
    end else begin
      luma_2 = luma_gained[9:0];
    end

    if (chroma_gained < 14'sd0) begin
      chroma_2 = 10'd0;
    end else if (chroma_gained > 14'sd1023) begin
      chroma_2 = 10'd1023;
    end else begin
      chroma_2 = chroma_gained[9:0];
    end
  end

  // Edges n+2 to n+10: wait for the reference sample
  // The line is one group, so it shifts while any pixel is in it.
  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (|valid[9:1]),
    .test_enable (gates_open),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay[2] <= '{luma: luma_2, chroma: chroma_2, conf: conf_1, flags: flags_1};
    for (int stage = 3; stage <= 10; stage++) begin
      delay[stage] <= delay[stage-1];
    end
  end

  // Hold Cr of the even pixel for its odd partner
  // The hold loads with stage n+11 for every pixel. Only an odd pixel of an
  // even row reads it, and the stage edge before that pixel's is always its
  // even partner's, so no pixel needs to be left out.
  logic [9:0] cr_hold;
  logic       stage_11_clk;

  clock_gate u_stage_11_gate (
    .clk         (clk),
    .enable      (valid[10]),
    .test_enable (gates_open),
    .gated_clk   (stage_11_clk)
  );

  always_ff @(posedge stage_11_clk) begin
    cr_hold <= ref_cr;
  end

  // Edge n+11: difference and weight table
  logic [10:0]  difference;
  logic [3:0]   weight_index;
  logic [7:0]   weight_11;
  logic [9:0]   luma_11;
  logic [9:0]   chroma_11;
  logic [9:0]   ref_luma_11;
  logic [9:0]   ref_chroma_11;
  logic [7:0]   conf_11;
  late_flags_t  flags_11;

  assign difference = {1'b0, delay[10].luma} - {1'b0, ref_y};
  assign weight_index = difference[10] ? 4'((11'd0 - difference) >> 6) : difference[9:6];

  always_ff @(posedge stage_11_clk) begin
    weight_11     <= act_weight[8*weight_index +: 8];
    luma_11       <= delay[10].luma;
    chroma_11     <= delay[10].chroma;
    ref_luma_11   <= ref_y;
    ref_chroma_11 <= delay[10].flags.col_odd ? cr_hold : ref_cb;
    conf_11       <= delay[10].conf;
    flags_11      <= '{row_odd: delay[10].flags.row_odd, first: delay[10].flags.first,
                       last: delay[10].flags.last};
  end

  // Edge n+12: blend weight and differences
  logic [15:0]        weight_product;
  logic [7:0]         blend_12;
  logic [9:0]         luma_12;
  logic [9:0]         chroma_12;
  logic signed [10:0] luma_offset_12;
  logic signed [10:0] chroma_offset_12;
  late_flags_t        flags_12;
  logic               stage_12_clk;

  assign weight_product = weight_11 * conf_11;

  clock_gate u_stage_12_gate (
    .clk         (clk),
    .enable      (valid[11]),
    .test_enable (gates_open),
    .gated_clk   (stage_12_clk)
  );

  always_ff @(posedge stage_12_clk) begin
    blend_12         <= act_bypass ? 8'd0 : 8'((17'(weight_product) + 17'd128) >> 8);
    luma_12          <= luma_11;
    chroma_12        <= chroma_11;
    luma_offset_12   <= $signed({1'b0, ref_luma_11} - {1'b0, luma_11});
    chroma_offset_12 <= $signed({1'b0, ref_chroma_11} - {1'b0, chroma_11});
    flags_12         <= flags_11;
  end

  // Edge n+13: blend products
  logic signed [18:0] luma_blend_13;
  logic signed [18:0] chroma_blend_13;
  logic [9:0]         luma_13;
  logic [9:0]         chroma_13;
  late_flags_t        flags_13;
  logic               stage_13_clk;

  clock_gate u_stage_13_gate (
    .clk         (clk),
    .enable      (valid[12]),
    .test_enable (gates_open),
    .gated_clk   (stage_13_clk)
  );

  always_ff @(posedge stage_13_clk) begin
    luma_blend_13   <= luma_offset_12 * $signed({1'b0, blend_12});
    chroma_blend_13 <= chroma_offset_12 * $signed({1'b0, blend_12});
    luma_13         <= luma_12;
    chroma_13       <= chroma_12;
    flags_13        <= flags_12;
  end

  // Edge n+14: round and add
  logic signed [11:0] luma_14;
  logic signed [11:0] chroma_14;
  late_flags_t        flags_14;
  logic               stage_14_clk;

  clock_gate u_stage_14_gate (
    .clk         (clk),
    .enable      (valid[13]),
    .test_enable (gates_open),
    .gated_clk   (stage_14_clk)
  );

  always_ff @(posedge stage_14_clk) begin
    luma_14   <= $signed({2'b00, luma_13}) + 12'((luma_blend_13 + 19'sd128) >>> 8);
    chroma_14 <= $signed({2'b00, chroma_13}) + 12'((chroma_blend_13 + 19'sd128) >>> 8);
    flags_14  <= flags_13;
  end

  // Edge n+15: clamp
  logic [9:0]   luma_15;
  logic [9:0]   chroma_15;
  late_flags_t  flags_15;
  logic         stage_15_clk;

  clock_gate u_stage_15_gate (
    .clk         (clk),
    .enable      (valid[14]),
    .test_enable (gates_open),
    .gated_clk   (stage_15_clk)
  );

  always_ff @(posedge stage_15_clk) begin
    if (luma_14 < 12'sd0) begin
      luma_15 <= 10'd0;
    end else if (luma_14 > 12'sd1023) begin
      luma_15 <= 10'd1023;
    end else begin
      luma_15 <= luma_14[9:0];
    end

    if (chroma_14 < 12'sd0) begin
      chroma_15 <= 10'd0;
    end else if (chroma_14 > 12'sd1023) begin
      chroma_15 <= 10'd1023;
    end else begin
      chroma_15 <= chroma_14[9:0];
    end

    flags_15 <= flags_14;
  end

  // Edge n+16: output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= valid[15];
    end
  end

  // Hold the data of the last pixel while no pixel is out
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[15] && rst_n),
    .test_enable (gates_open),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_out_data <= {flags_15.row_odd ? 10'd0 : chroma_15, luma_15};
  end

  // Clear the marks in a core reset, where pix_out_valid is dropped at once
  always_ff @(posedge clk) begin
    pix_out_user <= valid[15] && flags_15.first && rst_n;
    pix_out_last <= valid[15] && flags_15.last && rst_n;
  end

endmodule

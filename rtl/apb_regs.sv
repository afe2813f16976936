// APB register file

module apb_regs
  import zblend_pkg::*;
#(
  parameter int COEF_PHASES = 32
) (
  input  logic                               pclk,
  input  logic                               gates_open,
  input  logic                               presetn,
  input  logic                               psel,
  // Every register is a word, so paddr[1:0] is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                        paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               penable,
  input  logic                               pwrite,
  input  logic [31:0]                        pwdata,
  input  logic [3:0]                         pstrb,
  input  logic [31:0]                        n_prdata,
  input  logic                               n_pready,
  input  logic                               n_pslverr,
  output logic [31:0]                        s_prdata,
  output logic                               s_pready,
  output logic                               s_pslverr,
  output logic [SET_COEF+32*COEF_PHASES-1:0] prog_set,
  output logic                               req,
  output logic                               imm,
  input  logic                               ack,
  input  logic                               need,
  input  logic [4:0]                         err_req,
  output logic [4:0]                         err_ack
);

  localparam int PHASE_BITS = $clog2(COEF_PHASES);

  // Word addresses (paddr[11:2])
  localparam logic [9:0] ADDR_CTRL   = 10'h000;
  localparam logic [9:0] ADDR_FRAME  = 10'h001;
  localparam logic [9:0] ADDR_T      = 10'h002;
  localparam logic [9:0] ADDR_A_WARP = 10'h004;
  localparam logic [9:0] ADDR_B_WARP = 10'h00C;
  localparam logic [9:0] ADDR_A_GAIN = 10'h014;
  localparam logic [9:0] ADDR_B_GAIN = 10'h018;
  localparam logic [9:0] ADDR_WEIGHT = 10'h020;
  localparam logic [9:0] ADDR_COMMIT = 10'h040;
  localparam logic [9:0] ADDR_STATUS = 10'h041;
  localparam logic [9:0] ADDR_ERROR  = 10'h042;
  localparam logic [9:0] ADDR_INFO   = 10'h043;
  localparam logic [9:0] ADDR_COEF   = 10'h100;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_SET,
    KIND_COMMIT,
    KIND_STATUS,
    KIND_ERROR,
    KIND_INFO
  } kind_t;

  // Programmed set
  logic                 bypass_q;
  logic [6:0]           tiles_x_q;
  logic [7:0]           tiles_y_q;
  logic [8:0]           t_q;
  logic [WARP_TERMS-1:0][WARP_BITS-1:0] a_warp_q;
  logic [WARP_TERMS-1:0][WARP_BITS-1:0] b_warp_q;
  logic [GAIN_TERMS-1:0][GAIN_BITS-1:0] a_gain_q;
  logic [GAIN_TERMS-1:0][GAIN_BITS-1:0] b_gain_q;
  logic [3:0][31:0]     weight_q;
  logic [COEF_PHASES-1:0][31:0] coef_q;

  logic        set_rst_n;
  logic        sel_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        write_q;
  logic        req_q;
  logic        imm_q;
  logic        commit_q;
  logic        reload_q;
  logic [4:0]  error_q;
  logic [4:0]  err_ack_q;

  logic        ack_sync;
  logic        need_sync;
  logic [4:0]  err_req_sync;

  logic [9:0]  word;
  kind_t       kind;
  logic [31:0] read_value;
  logic [31:0] merged;
  logic        decode;
  logic        refuse;
  logic        pending;
  logic        write_now;
  logic        write_set;
  logic        commit_go;
  logic [4:0]  error_clear;
  logic [4:0]  error_set;
  logic        idle;
  logic        start_block;
  logic        start;
  logic        write_control;
  logic        write_warp;
  logic        write_gain;
  logic        write_coef;

  // Gated clocks
  logic                        control_clk;
  logic                        factor_clk;
  logic [2*WARP_TERMS-1:0]     warp_clk;
  logic [2*GAIN_TERMS+3:0]     gain_clk;
  logic [COEF_PHASES-1:0]      coef_clk;
  logic                        response_clk;
  logic        status_clk;
  logic        error_clk;

  // Synchronize the core side
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_need_sync (
    .clk (pclk),
    .d   (need),
    .q   (need_sync)
  );

  sync_2ff #(.WIDTH(5)) u_err_sync (
    .clk (pclk),
    .d   (err_req),
    .q   (err_req_sync)
  );

  // Clear the programmed set one edge after the reset, so that a copy that
  // the core began before the reset still reads stable data.
  always_ff @(posedge pclk) begin
    set_rst_n <= presetn;
  end

  // Decode the word address
  assign word = paddr[11:2];

  always_comb begin
    kind       = KIND_NONE;
    read_value = '0;

    if (word == ADDR_CTRL) begin
      kind       = KIND_SET;
      read_value = {31'd0, bypass_q};
    end

    if (word == ADDR_FRAME) begin
      kind       = KIND_SET;
      read_value = {8'd0, tiles_y_q, 9'd0, tiles_x_q};
    end

    if (word == ADDR_T) begin
      kind       = KIND_SET;
      read_value = {23'd0, t_q};
    end

    for (int k = 0; k < WARP_TERMS; k++) begin
      if (word == ADDR_A_WARP + 10'(k)) begin
        kind       = KIND_SET;
        read_value = {4'd0, a_warp_q[k]};
      end
      if (word == ADDR_B_WARP + 10'(k)) begin
        kind       = KIND_SET;
        read_value = {4'd0, b_warp_q[k]};
      end
    end

    for (int k = 0; k < GAIN_TERMS; k++) begin
      if (word == ADDR_A_GAIN + 10'(k)) begin
        kind       = KIND_SET;
        read_value = {20'd0, a_gain_q[k]};
      end
      if (word == ADDR_B_GAIN + 10'(k)) begin
        kind       = KIND_SET;
        read_value = {20'd0, b_gain_q[k]};
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (word == ADDR_WEIGHT + 10'(k)) begin
        kind       = KIND_SET;
        read_value = weight_q[k];
      end
    end

    if (word[9:PHASE_BITS] == ADDR_COEF[9:PHASE_BITS]) begin
      kind       = KIND_SET;
      read_value = coef_q[word[PHASE_BITS-1:0]];
    end

    if (word == ADDR_COMMIT) begin
      kind = KIND_COMMIT;
    end

    if (word == ADDR_STATUS) begin
      kind       = KIND_STATUS;
      read_value = {31'd0, pending};
    end

    if (word == ADDR_ERROR) begin
      kind       = KIND_ERROR;
      read_value = {27'd0, error_q};
    end

    if (word == ADDR_INFO) begin
      kind       = KIND_INFO;
      read_value = 32'(COEF_PHASES);
    end
  end

  // Refuse writes to the set and COMMIT while a load is pending
  // A reset reload counts from the moment it is owed, so that a PENDING of 0
  // always means that the next write is taken.
  assign pending = req_q | ack_sync | commit_q | reload_q | need_sync;

  always_comb begin
    case (kind)
      KIND_SET:    refuse = pwrite & pending;
      KIND_COMMIT: refuse = pwrite & pending;
      KIND_STATUS: refuse = pwrite;
      KIND_INFO:   refuse = pwrite;
      KIND_ERROR:  refuse = 1'b0;
      default:     refuse = 1'b1;
    endcase
  end

  // Answer in the first access cycle
  assign decode = psel & ~pready_q & presetn;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      pready_q <= decode;
      write_q  <= decode & pwrite & ~refuse;
    end
  end

  // Capture the response of a decoded access
  clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (~presetn | decode),
    .test_enable (gates_open),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!presetn) begin
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
    end else begin
      pslverr_q <= refuse;
      prdata_q  <= pwrite ? '0 : read_value;
    end
  end

  // Write at the end of the access phase
  assign write_now   = write_q & psel & penable & presetn;
  assign write_set   = write_now & (kind == KIND_SET);
  assign commit_go   = write_now & (kind == KIND_COMMIT) & pstrb[0] & pwdata[0];
  assign error_clear = (write_now & (kind == KIND_ERROR) & pstrb[0]) ? pwdata[4:0] : 5'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = pstrb[b] ? pwdata[8*b +: 8] : read_value[8*b +: 8];
    end
  end

  // Sort set writes by register group
  // Every set word lies in the range of its own group, and write_set already
  // excludes the other words of each range.
  assign write_control = write_set & (word < ADDR_A_WARP);
  assign write_warp    = write_set & (word >= ADDR_A_WARP) & (word < ADDR_A_GAIN);
  assign write_gain    = write_set & (word >= ADDR_A_GAIN) & (word < ADDR_COMMIT);
  assign write_coef    = write_set & (word >= ADDR_COEF);

  // Write CTRL on the free clock, since one bit of mux costs less than a gate
  always_ff @(posedge pclk) begin
    if (!set_rst_n) begin
      bypass_q <= 1'b1;
    end else if (write_control && (word == ADDR_CTRL)) begin
      bypass_q <= merged[0];
    end
  end

  // Write FRAME and T, each word on its own gate
  clock_gate u_control_gate (
    .clk         (pclk),
    .enable      (~set_rst_n | (write_control & (word == ADDR_FRAME))),
    .test_enable (gates_open),
    .gated_clk   (control_clk)
  );

  clock_gate u_factor_gate (
    .clk         (pclk),
    .enable      (~set_rst_n | (write_control & (word == ADDR_T))),
    .test_enable (gates_open),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!set_rst_n) begin
      tiles_x_q <= TILES_X_DEFAULT;
      tiles_y_q <= TILES_Y_DEFAULT;
    end else begin
      tiles_x_q <= merged[6:0];
      tiles_y_q <= merged[23:16];
    end
  end

  always_ff @(posedge factor_clk) begin
    if (!set_rst_n) begin
      t_q <= '0;
    end else begin
      t_q <= merged[8:0];
    end
  end

  // Write the warps, each word on its own gate
  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_a_warp
    clock_gate u_warp_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_warp & (word == ADDR_A_WARP + 10'(k)))),
      .test_enable (gates_open),
      .gated_clk   (warp_clk[k])
    );

    always_ff @(posedge warp_clk[k]) begin
      if (!set_rst_n) begin
        a_warp_q[k] <= warp_default(k);
      end else begin
        a_warp_q[k] <= merged[WARP_BITS-1:0];
      end
    end
  end

  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_b_warp
    clock_gate u_warp_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_warp & (word == ADDR_B_WARP + 10'(k)))),
      .test_enable (gates_open),
      .gated_clk   (warp_clk[WARP_TERMS + k])
    );

    always_ff @(posedge warp_clk[WARP_TERMS + k]) begin
      if (!set_rst_n) begin
        b_warp_q[k] <= warp_default(k);
      end else begin
        b_warp_q[k] <= merged[WARP_BITS-1:0];
      end
    end
  end

  // Write the gains and weights, each word on its own gate
  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_a_gain
    clock_gate u_gain_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_gain & (word == ADDR_A_GAIN + 10'(k)))),
      .test_enable (gates_open),
      .gated_clk   (gain_clk[k])
    );

    always_ff @(posedge gain_clk[k]) begin
      if (!set_rst_n) begin
        a_gain_q[k] <= GAIN_UNITY;
      end else begin
        a_gain_q[k] <= merged[GAIN_BITS-1:0];
      end
    end
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_b_gain
    clock_gate u_gain_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_gain & (word == ADDR_B_GAIN + 10'(k)))),
      .test_enable (gates_open),
      .gated_clk   (gain_clk[GAIN_TERMS + k])
    );

    always_ff @(posedge gain_clk[GAIN_TERMS + k]) begin
      if (!set_rst_n) begin
        b_gain_q[k] <= GAIN_UNITY;
      end else begin
        b_gain_q[k] <= merged[GAIN_BITS-1:0];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_weight
    clock_gate u_gain_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_gain & (word == ADDR_WEIGHT + 10'(k)))),
      .test_enable (gates_open),
      .gated_clk   (gain_clk[2 * GAIN_TERMS + k])
    );

    always_ff @(posedge gain_clk[2 * GAIN_TERMS + k]) begin
      if (!set_rst_n) begin
        weight_q[k] <= {weight_default(4 * k + 3), weight_default(4 * k + 2),
                        weight_default(4 * k + 1), weight_default(4 * k)};
      end else begin
        weight_q[k] <= merged;
      end
    end
  end

  // Write the coefficient table, each phase on its own gate
  for (genvar p = 0; p < COEF_PHASES; p++) begin : g_coef
    clock_gate u_coef_gate (
      .clk         (pclk),
      .enable      (~set_rst_n | (write_coef & (word == ADDR_COEF + 10'(p)))),
      .test_enable (gates_open),
      .gated_clk   (coef_clk[p])
    );

    always_ff @(posedge coef_clk[p]) begin
      if (!set_rst_n) begin
        coef_q[p] <= coef_default(p, COEF_PHASES);
      end else begin
        coef_q[p] <= merged;
      end
    end
  end

  // Request a load
  // A write to the set or COMMIT that is being decoded holds back the start,
  // because its data is written one edge later, after the core may have
  // seen the request.
  assign idle        = ~req_q & ~ack_sync;
  assign start_block = decode & pwrite & ((kind == KIND_SET) | (kind == KIND_COMMIT));
  assign start       = idle & ~start_block & (commit_q | commit_go | reload_q | need_sync);

  // Gate the handshake state on its events
  clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (~presetn | ~set_rst_n | commit_go | start | ack_sync | need_sync),
    .test_enable (gates_open),
    .gated_clk   (status_clk)
  );

  // Keep the holds of req_q, reload_q and imm_q, single bits that change
  // on their own events within the gate's wider enable
  always_ff @(posedge status_clk) begin
    if (!presetn) begin
      req_q    <= 1'b0;
      commit_q <= 1'b0;
      reload_q <= 1'b1;
    end else begin
      if (start) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
      commit_q <= (commit_q | commit_go) & ~start;
      if (req_q & ack_sync) begin
        reload_q <= 1'b0;
      end else if (idle & need_sync) begin
        reload_q <= 1'b1;
      end
    end
  end

  // Keep imm stable until a new request starts, so that the core never
  // samples it while it changes.
  always_ff @(posedge status_clk) begin
    if (!set_rst_n) begin
      imm_q <= 1'b1;
    end else if (start) begin
      imm_q <= reload_q | need_sync;
    end
  end

  // Withdraw the request as soon as the reset is asserted
  assign req = req_q & presetn;
  assign imm = imm_q;

  // Set and clear the sticky errors
  // The acknowledge follows the request also in reset, so that events in
  // flight then are taken without setting a bit.
  assign error_set = err_req_sync & ~err_ack_q;

  // Gate on a clear or on a request that the acknowledge has not followed
  clock_gate u_error_gate (
    .clk         (pclk),
    .enable      (~presetn | (error_clear != 5'd0) | (err_req_sync != err_ack_q)),
    .test_enable (gates_open),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    err_ack_q <= err_req_sync;
  end

  always_ff @(posedge error_clk) begin
    if (!presetn) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  assign err_ack = err_ack_q;

  // Pack the programmed set
  always_comb begin
    prog_set = '0;
    prog_set[SET_BYPASS]       = bypass_q;
    prog_set[SET_TILES_X +: 7] = tiles_x_q;
    prog_set[SET_TILES_Y +: 8] = tiles_y_q;
    prog_set[SET_T +: 9]       = t_q;
    for (int k = 0; k < WARP_TERMS; k++) begin
      prog_set[SET_A_WARP + WARP_BITS * k +: WARP_BITS] = a_warp_q[k];
      prog_set[SET_B_WARP + WARP_BITS * k +: WARP_BITS] = b_warp_q[k];
    end
    for (int k = 0; k < GAIN_TERMS; k++) begin
      prog_set[SET_A_GAIN + GAIN_BITS * k +: GAIN_BITS] = a_gain_q[k];
      prog_set[SET_B_GAIN + GAIN_BITS * k +: GAIN_BITS] = b_gain_q[k];
    end
    for (int k = 0; k < 4; k++) begin
      prog_set[SET_WEIGHT + 32 * k +: 32] = weight_q[k];
    end
    for (int p = 0; p < COEF_PHASES; p++) begin
      prog_set[SET_COEF + 32 * p +: 32] = coef_q[p];
    end
  end

  // Chain the response
  // sel_q has no reset, so a transfer that waits through a reset keeps the
  // response of this instance.
  always_ff @(posedge pclk) begin
    sel_q <= psel;
  end

  assign s_prdata  = sel_q ? prdata_q : n_prdata;
  assign s_pready  = sel_q ? (pready_q & presetn) : n_pready;
  assign s_pslverr = sel_q ? pslverr_q : n_pslverr;

endmodule

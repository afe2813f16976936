// Shadow registers

module shadow_regs
  import zblend_pkg::*;
#(
  parameter int COEF_PHASES = 32
) (
  input  logic                               clk,
  input  logic                               gates_open,
  input  logic                               rst_n,
  input  logic                               fsync,
  input  logic [SET_COEF+32*COEF_PHASES-1:0] prog_set,
  input  logic                               req,
  input  logic                               imm,
  input  logic                               core_idle,
  input  logic [4:0]                         err_event,
  input  logic [4:0]                         err_ack,
  output logic                               ack,
  output logic                               need,
  output logic                               frame_go,
  output logic                               set_loaded,
  output logic [4:0]                         err_req,
  output logic                               act_bypass,
  output logic [6:0]                         act_tiles_x,
  output logic [7:0]                         act_tiles_y,
  output logic [WARP_BITS-1:0]               act_xx,
  output logic [WARP_BITS-1:0]               act_xy,
  output logic [WARP_BITS-1:0]               act_x0,
  output logic [WARP_BITS-1:0]               act_yx,
  output logic [WARP_BITS-1:0]               act_yy,
  output logic [WARP_BITS-1:0]               act_y0,
  output logic [GAIN_BITS-1:0]               act_gain_y,
  output logic [GAIN_BITS-1:0]               act_gain_cb,
  output logic [GAIN_BITS-1:0]               act_gain_cr,
  output logic [127:0]                       act_weight,
  output logic [COEF_PHASES*32-1:0]          act_coef
);

  localparam int ERR_FSYNC = 4;

  // Active set
  logic                     bypass_q;
  logic [6:0]               tiles_x_q;
  logic [7:0]               tiles_y_q;
  logic [WARP_TERMS-1:0][WARP_BITS-1:0] warp_q;
  logic [GAIN_TERMS-1:0][GAIN_BITS-1:0] gain_q;
  logic [127:0]             weight_q;
  logic [COEF_PHASES*32-1:0] coef_q;

  // Set B and T, kept for the interpolator
  logic [WARP_TERMS-1:0][WARP_BITS-1:0] b_warp_q;
  logic [GAIN_TERMS-1:0][GAIN_BITS-1:0] b_gain_q;
  logic [8:0]               t_q;

  logic                     req_sync;
  logic [4:0]               err_ack_sync;

  logic                     ack_q;
  logic                     need_q;
  logic                     start_q;
  logic                     fsync_q;
  logic                     frame_pend_q;
  logic                     held_q;
  logic                     go_wait_q;
  logic                     frame_go_q;
  logic [4:0]               err_req_q;
  logic [4:0]               err_owed_q;

  logic                     interp_busy;
  logic                     interp_wr;
  logic [3:0]               interp_index;
  logic [WARP_BITS-1:0]     interp_value;
  logic [TERMS*WARP_BITS-1:0] a_terms;
  logic [TERMS*WARP_BITS-1:0] b_terms;

  logic                     fsync_rise;
  logic                     frame_busy;
  logic                     busy;
  logic                     load;
  logic                     go;
  logic                     fsync_error;
  logic [4:0]               events;
  logic [4:0]               err_start;
  logic [6:0]               prog_tiles_x;
  logic [7:0]               prog_tiles_y;

  // Gated clocks
  logic                     active_clk;
  logic [TERMS-1:0]         term_clk;
  logic                     target_clk;
  logic                     error_clk;

  // Synchronize the APB side
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff #(.WIDTH(5)) u_err_ack_sync (
    .clk (clk),
    .d   (err_ack),
    .q   (err_ack_sync)
  );

  // Detect the frame sync edge
  // The edge register resets to 1, so that a level still high when a core
  // reset ends is not taken as a new frame sync.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fsync_q <= 1'b1;
    end else begin
      fsync_q <= fsync;
    end
  end

  assign fsync_rise = fsync & ~fsync_q;

  // A frame counts as busy from frame_go until the core has left idle
  assign frame_busy  = ~core_idle | go_wait_q;
  assign busy        = start_q | interp_busy;
  // A frame sync that finds one waiting for the reload after a core reset
  // replaces it. Neither has started a frame, so nothing is lost.
  assign fsync_error = fsync_rise & (frame_busy | (frame_pend_q & ~need_q));

  // Load on a frame sync, at once for a reload, or at once after a core reset
  // A frame waits for the reload after a core reset, and with it for presetn,
  // so that it never starts on the default set.
  assign load = req_sync & ~ack_q & ~frame_busy & ~busy & (imm | need_q | frame_pend_q);
  assign go   = frame_pend_q & ~frame_busy & ~busy & ~load & ~need_q;

  // Acknowledge loads and start frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q        <= 1'b0;
      need_q       <= 1'b1;
      start_q      <= 1'b0;
      frame_pend_q <= 1'b0;
      held_q       <= 1'b0;
      go_wait_q    <= 1'b0;
      frame_go_q   <= 1'b0;
    end else begin
      if (load) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
      if (load) begin
        need_q <= 1'b0;
      end
      start_q    <= load;
      frame_go_q <= go;

      // Hold a frame sync that comes inside a frame until the frame ends
      // A frame counts as asked for from its own frame sync, so a second one
      // during the load and interpolation is held too.
      if (fsync_error) begin
        held_q <= 1'b1;
      end else if (!frame_busy && !frame_pend_q) begin
        held_q <= 1'b0;
      end
      if (go) begin
        frame_pend_q <= 1'b0;
      end else if (!frame_busy && (fsync_rise || held_q)) begin
        frame_pend_q <= 1'b1;
      end

      if (go) begin
        go_wait_q <= 1'b1;
      end else if (!core_idle) begin
        go_wait_q <= 1'b0;
      end
    end
  end

  assign ack      = ack_q;
  assign need     = need_q;
  assign frame_go = frame_go_q;

  // The active set has changed at the edge before
  assign set_loaded = start_q;

  // Copy the programmed set in one edge
  assign prog_tiles_x = prog_set[SET_TILES_X +: 7];
  assign prog_tiles_y = prog_set[SET_TILES_Y +: 8];

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (~rst_n | load),
    .test_enable (gates_open),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      bypass_q  <= 1'b1;
      tiles_x_q <= TILES_X_DEFAULT;
      tiles_y_q <= TILES_Y_DEFAULT;
      for (int k = 0; k < 16; k++) begin
        weight_q[8 * k +: 8] <= weight_default(k);
      end
      for (int p = 0; p < COEF_PHASES; p++) begin
        coef_q[32 * p +: 32] <= coef_default(p, COEF_PHASES);
      end
    end else begin
      bypass_q  <= prog_set[SET_BYPASS];
      tiles_x_q <= (prog_tiles_x == 7'd0) ? 7'd1 : prog_tiles_x;
      tiles_y_q <= (prog_tiles_y == 8'd0) ? 8'd1 : prog_tiles_y;
      weight_q  <= prog_set[SET_WEIGHT +: 128];
      coef_q    <= prog_set[SET_COEF +: 32 * COEF_PHASES];
    end
  end

  // Copy the warps and gains, then take the interpolated terms
  // Each term has a gate of its own, opened by a load or by the
  // interpolator's write of that term.
  for (genvar k = 0; k < TERMS; k++) begin : g_term
    clock_gate u_term_gate (
      .clk         (clk),
      .enable      (~rst_n | load | (interp_wr & (interp_index == 4'(k)))),
      .test_enable (gates_open),
      .gated_clk   (term_clk[k])
    );
  end

  // Write each interpolated term over its set A term
  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_warp
    always_ff @(posedge term_clk[k]) begin
      if (!rst_n) begin
        warp_q[k] <= warp_default(k);
      end else if (load) begin
        warp_q[k] <= prog_set[SET_A_WARP + WARP_BITS * k +: WARP_BITS];
      end else begin
        warp_q[k] <= interp_value;
      end
    end
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_gain
    always_ff @(posedge term_clk[WARP_TERMS + k]) begin
      if (!rst_n) begin
        gain_q[k] <= GAIN_UNITY;
      end else if (load) begin
        gain_q[k] <= prog_set[SET_A_GAIN + GAIN_BITS * k +: GAIN_BITS];
      end else begin
        gain_q[k] <= interp_value[GAIN_BITS-1:0];
      end
    end
  end

  // Keep set B and T for the interpolator
  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gates_open),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    t_q <= prog_set[SET_T +: 9];
    for (int k = 0; k < WARP_TERMS; k++) begin
      b_warp_q[k] <= prog_set[SET_B_WARP + WARP_BITS * k +: WARP_BITS];
    end
    for (int k = 0; k < GAIN_TERMS; k++) begin
      b_gain_q[k] <= prog_set[SET_B_GAIN + GAIN_BITS * k +: GAIN_BITS];
    end
  end

  // Interpolate after each load
  always_comb begin
    for (int k = 0; k < WARP_TERMS; k++) begin
      a_terms[WARP_BITS * k +: WARP_BITS] = warp_q[k];
      b_terms[WARP_BITS * k +: WARP_BITS] = b_warp_q[k];
    end
    for (int k = 0; k < GAIN_TERMS; k++) begin
      a_terms[WARP_BITS * (WARP_TERMS + k) +: WARP_BITS] = WARP_BITS'(gain_q[k]);
      b_terms[WARP_BITS * (WARP_TERMS + k) +: WARP_BITS] = WARP_BITS'(b_gain_q[k]);
    end
  end

  param_interp u_interp (
    .clk        (clk),
    .gates_open (gates_open),
    .rst_n      (rst_n),
    .start      (start_q),
    .t_in       (t_q),
    .a_terms    (a_terms),
    .b_terms    (b_terms),
    .busy       (interp_busy),
    .wr_en      (interp_wr),
    .wr_index   (interp_index),
    .wr_value   (interp_value)
  );

  // Drive the active set
  assign act_bypass  = bypass_q;
  assign act_tiles_x = tiles_x_q;
  assign act_tiles_y = tiles_y_q;
  assign act_xx      = warp_q[0];
  assign act_xy      = warp_q[1];
  assign act_x0      = warp_q[2];
  assign act_yx      = warp_q[3];
  assign act_yy      = warp_q[4];
  assign act_y0      = warp_q[5];
  assign act_gain_y  = gain_q[0];
  assign act_gain_cb = gain_q[1];
  assign act_gain_cr = gain_q[2];
  assign act_weight  = weight_q;
  assign act_coef    = coef_q;

  // Error handshake, one four-phase level per bit
  // An event during a handshake is owed and sent after it, so that a bit
  // cleared in between is set again.
  assign events    = err_event | (5'(fsync_error) << ERR_FSYNC);
  assign err_start = ~err_req_q & ~err_ack_sync & (err_owed_q | events);

  // Gate on an event, a started request or a returned acknowledge
  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (~rst_n | (events != 5'd0) | (err_start != 5'd0) | ((err_req_q & err_ack_sync) != 5'd0)),
    .test_enable (gates_open),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      err_req_q  <= '0;
      err_owed_q <= '0;
    end else begin
      err_req_q  <= err_start | (err_req_q & ~err_ack_sync);
      err_owed_q <= (err_owed_q | events) & ~err_start;
    end
  end

  assign err_req = err_req_q;

endmodule

// Hold branches behind clock gates

// One register or group: each rise of its gated clock in func or capture
// must come with the reset or load condition under which the register is
// assigned. A rise without it runs the hold branch.
//
// LIVE marks a register whose condition is narrower than its gate's enable
// in the RTL, so its hold branch is expected to run. Its rises without the
// condition are counted and printed as holds, not raised as errors.
module hold_dead_check #(
  parameter string NAME  = "",
  parameter int    INDEX = -1,
  parameter bit    LIVE  = 1'b0
) (
  input logic gated_clk,
  input logic loads
);

  // Read s_scan_en at the block's pin
  logic scan_en;
  assign scan_en = zblend.s_scan_en;

  int unsigned rises = 0;
  int unsigned misses = 0;
  int unsigned shifted = 0;
  string       label;

  initial begin
    label = (INDEX < 0) ? NAME : $sformatf("%s[%0d]", NAME, INDEX);
  end

  // Sample the condition at the edge that clocks the register
  always @(posedge gated_clk) begin
    if (scan_en) begin
      shifted++;
    end else begin
      rises++;
      if (!loads) begin
        misses++;
        if (!LIVE && misses == 1) begin
          $error("hold_dead: %s rose without its reset or load condition", label);
        end
      end
    end
  end

  final begin
    if (LIVE) begin
      $display("hold_dead: live %s, %0d rises, %0d holds, %0d in shift (%m)", label, rises, misses,
               shifted);
    end else begin
      $display("hold_dead: dead %s, %0d rises, %0d misses, %0d in shift (%m)", label, rises, misses,
               shifted);
    end
  end

endmodule

// APB register file, on pclk
module hold_dead_apb_regs
  import zblend_pkg::*;
#(
  parameter int COEF_PHASES = 32
) (
  input logic       presetn,
  input logic       set_rst_n,
  input logic       decode,
  input logic       write_set,
  input logic [9:0] word,
  input logic       start,
  input logic       ack_sync,
  input logic       need_sync,
  input logic       idle,
  input logic       req_q,
  input logic [9:0] address_ctrl,
  input logic [9:0] address_frame,
  input logic [9:0] address_t,
  input logic [9:0] address_a_warp,
  input logic [9:0] address_b_warp,
  input logic [9:0] address_a_gain,
  input logic [9:0] address_b_gain,
  input logic [9:0] address_weight,
  input logic [9:0] address_coef,
  input logic       response_clk,
  input logic       control_clk,
  input logic       warp_clk,
  input logic       gain_clk,
  input logic       coef_clk,
  input logic       status_clk
);

  function automatic logic written(input logic [9:0] address);
    return write_set && (word == address);
  endfunction

  hold_dead_check #(.NAME("apb_regs response")) u_response (
    .gated_clk (response_clk), .loads (!presetn || decode));

  // CTRL, FRAME and T share one gate, and each word loads alone
  hold_dead_check #(.NAME("apb_regs bypass_q"), .LIVE(1)) u_bypass (
    .gated_clk (control_clk), .loads (!set_rst_n || written(address_ctrl)));
  hold_dead_check #(.NAME("apb_regs tiles_x_q tiles_y_q"), .LIVE(1)) u_tiles (
    .gated_clk (control_clk), .loads (!set_rst_n || written(address_frame)));
  hold_dead_check #(.NAME("apb_regs t_q"), .LIVE(1)) u_t (
    .gated_clk (control_clk), .loads (!set_rst_n || written(address_t)));

  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_warp
    hold_dead_check #(.NAME("apb_regs a_warp_q"), .INDEX(k), .LIVE(1)) u_a (
      .gated_clk (warp_clk), .loads (!set_rst_n || written(address_a_warp + 10'(k))));
    hold_dead_check #(.NAME("apb_regs b_warp_q"), .INDEX(k), .LIVE(1)) u_b (
      .gated_clk (warp_clk), .loads (!set_rst_n || written(address_b_warp + 10'(k))));
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_gain
    hold_dead_check #(.NAME("apb_regs a_gain_q"), .INDEX(k), .LIVE(1)) u_a (
      .gated_clk (gain_clk), .loads (!set_rst_n || written(address_a_gain + 10'(k))));
    hold_dead_check #(.NAME("apb_regs b_gain_q"), .INDEX(k), .LIVE(1)) u_b (
      .gated_clk (gain_clk), .loads (!set_rst_n || written(address_b_gain + 10'(k))));
  end

  for (genvar k = 0; k < 4; k++) begin : g_weight
    hold_dead_check #(.NAME("apb_regs weight_q"), .INDEX(k), .LIVE(1)) u_weight (
      .gated_clk (gain_clk), .loads (!set_rst_n || written(address_weight + 10'(k))));
  end

  for (genvar p = 0; p < COEF_PHASES; p++) begin : g_coef
    hold_dead_check #(.NAME("apb_regs coef_q"), .INDEX(p), .LIVE(1)) u_coef (
      .gated_clk (coef_clk), .loads (!set_rst_n || written(address_coef + 10'(p))));
  end

  // Handshake state: commit_q loads on every open edge and has no hold
  hold_dead_check #(.NAME("apb_regs req_q"), .LIVE(1)) u_req (
    .gated_clk (status_clk), .loads (!presetn || start || ack_sync));
  hold_dead_check #(.NAME("apb_regs reload_q"), .LIVE(1)) u_reload (
    .gated_clk (status_clk), .loads (!presetn || (req_q && ack_sync) || (idle && need_sync)));
  hold_dead_check #(.NAME("apb_regs imm_q"), .LIVE(1)) u_imm (
    .gated_clk (status_clk), .loads (!set_rst_n || start));

endmodule

// Shadow registers
module hold_dead_shadow_regs
  import zblend_pkg::*;
(
  input logic       rst_n,
  input logic       load,
  input logic       interp_wr,
  input logic [3:0] interp_index,
  input logic       active_clk,
  input logic       term_clk,
  input logic       target_clk
);

  hold_dead_check #(.NAME("shadow_regs active copy")) u_active (
    .gated_clk (active_clk), .loads (!rst_n || load));
  hold_dead_check #(.NAME("shadow_regs set B and T")) u_target (
    .gated_clk (target_clk), .loads (load));

  // The interpolator writes one term an edge
  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_warp
    hold_dead_check #(.NAME("shadow_regs warp_q"), .INDEX(k), .LIVE(1)) u_warp (
      .gated_clk (term_clk), .loads (!rst_n || load || (interp_wr && interp_index == 4'(k))));
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_gain
    hold_dead_check #(.NAME("shadow_regs gain_q"), .INDEX(k), .LIVE(1)) u_gain (
      .gated_clk (term_clk),
      .loads     (!rst_n || load || (interp_wr && interp_index == 4'(WARP_TERMS + k))));
  end

endmodule

// Parameter interpolator
module hold_dead_param_interp
  import zblend_pkg::*;
(
  input logic       rst_n,
  input logic       start,
  input logic       issue_q,
  input logic [3:0] index_q,
  input logic       issue_clk
);

  logic last;
  assign last = (index_q == 4'(TERMS - 1));

  hold_dead_check #(.NAME("param_interp select_q")) u_select (
    .gated_clk (issue_clk), .loads (!rst_n || start || issue_q));
  hold_dead_check #(.NAME("param_interp issue_q"), .LIVE(1)) u_issue (
    .gated_clk (issue_clk), .loads (!rst_n || start || (issue_q && last)));
  hold_dead_check #(.NAME("param_interp index_q"), .LIVE(1)) u_index (
    .gated_clk (issue_clk), .loads (!rst_n || start || (issue_q && !last)));
  hold_dead_check #(.NAME("param_interp t_q"), .LIVE(1)) u_t (
    .gated_clk (issue_clk), .loads (start));

endmodule

// Frame and stream control
module hold_dead_frame_ctrl (
  input logic       rst_n,
  input logic       frame_go,
  input logic       abort,
  input logic       pix_take,
  input logic [5:0] pix_col,
  input logic       pix_tile_last,
  input logic       pix_tile_x_end,
  input logic       mv_take,
  input logic       mv_field_end,
  input logic       ref_take,
  input logic       ref_window_end,
  input logic       request_issue,
  input logic       pixel_clk,
  input logic       motion_clk,
  input logic       reference_clk,
  input logic       request_clk
);

  logic restart;
  assign restart = !rst_n || frame_go;

  hold_dead_check #(.NAME("frame_ctrl pix_col")) u_pix_col (
    .gated_clk (pixel_clk), .loads (restart || pix_take));
  hold_dead_check #(.NAME("frame_ctrl pix_row"), .LIVE(1)) u_pix_row (
    .gated_clk (pixel_clk), .loads (restart || (pix_take && pix_col == 6'd63)));
  hold_dead_check #(.NAME("frame_ctrl pix_tile_x pix_buf"), .LIVE(1)) u_pix_tile_x (
    .gated_clk (pixel_clk), .loads (restart || (pix_take && pix_tile_last)));
  hold_dead_check #(.NAME("frame_ctrl pix_tile_y"), .LIVE(1)) u_pix_tile_y (
    .gated_clk (pixel_clk), .loads (restart || (pix_take && pix_tile_last && pix_tile_x_end)));

  hold_dead_check #(.NAME("frame_ctrl mv_beat")) u_mv_beat (
    .gated_clk (motion_clk), .loads (restart || mv_take));
  hold_dead_check #(.NAME("frame_ctrl mv_field"), .LIVE(1)) u_mv_field (
    .gated_clk (motion_clk), .loads (restart || mv_field_end));

  hold_dead_check #(.NAME("frame_ctrl ref_beat")) u_ref_beat (
    .gated_clk (reference_clk), .loads (restart || abort || ref_take));
  hold_dead_check #(.NAME("frame_ctrl ref_buf"), .LIVE(1)) u_ref_buf (
    .gated_clk (reference_clk), .loads (restart || abort || ref_window_end));

  hold_dead_check #(.NAME("frame_ctrl request_count")) u_request_count (
    .gated_clk (request_clk), .loads (restart || request_issue));

endmodule

// Coordinate generator
module hold_dead_coord_gen (
  input logic pix_take,
  input logic pix_row_first,
  input logic pix_tile_first,
  input logic pix_tile_col_zero,
  input logic centre_base,
  input logic centre_first,
  input logic centre_window,
  input logic centre_ready,
  input logic centre_row_end,
  input logic win_taken,
  input logic slot_select,
  input logic position_clk,
  input logic row_clk,
  input logic tile_clk,
  input logic tile_row_clk,
  input logic window_clk
);

  logic step;
  assign step = centre_ready && win_taken;

  // Accumulators, each on a gate of its own load
  hold_dead_check #(.NAME("coord_gen pos_x pos_y buf_0")) u_position (
    .gated_clk (position_clk), .loads (pix_take));
  hold_dead_check #(.NAME("coord_gen row_x row_y")) u_row (
    .gated_clk (row_clk), .loads (pix_take && pix_row_first));
  hold_dead_check #(.NAME("coord_gen tile_x tile_y")) u_tile (
    .gated_clk (tile_clk), .loads (pix_take && pix_tile_first));
  hold_dead_check #(.NAME("coord_gen tile_row_x tile_row_y")) u_tile_row (
    .gated_clk (tile_row_clk), .loads (pix_take && pix_tile_first && pix_tile_col_zero));

  // Window registers, which share one gate
  hold_dead_check #(.NAME("coord_gen centre_x centre_y"), .LIVE(1)) u_centre (
    .gated_clk (window_clk), .loads (centre_base || centre_first || step));
  hold_dead_check #(.NAME("coord_gen centre_row_x centre_row_y"), .LIVE(1)) u_centre_row (
    .gated_clk (window_clk), .loads (centre_first || (step && centre_row_end)));
  hold_dead_check #(.NAME("coord_gen centre_column"), .LIVE(1)) u_centre_column (
    .gated_clk (window_clk), .loads (centre_first || step));
  hold_dead_check #(.NAME("coord_gen corner_x corner_y"), .LIVE(1)) u_corner (
    .gated_clk (window_clk), .loads (centre_window));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    hold_dead_check #(.NAME("coord_gen slot_x slot_y"), .INDEX(s), .LIVE(1)) u_slot (
      .gated_clk (window_clk), .loads (win_taken && slot_select == 1'(s)));
  end

endmodule

// Motion buffer
module hold_dead_motion_buf (
  input logic       wr_take,
  input logic [1:0] first_read,
  input logic       pix_take,
  input logic       pix_buf,
  input logic       run_start,
  input logic       write_clk,
  input logic       read_clk
);

  hold_dead_check #(.NAME("motion_buf write_buf_q write_addr_q write_data_q")) u_write (
    .gated_clk (write_clk), .loads (wr_take));

  for (genvar m = 0; m < 2; m++) begin : g_read
    hold_dead_check #(.NAME("motion_buf read_addr_q"), .INDEX(m), .LIVE(1)) u_read_addr (
      .gated_clk (read_clk),
      .loads     (first_read[m] || (pix_take && run_start && pix_buf == 1'(m))));
  end

  hold_dead_check #(.NAME("motion_buf mv_x mv_y mv_conf"), .LIVE(1)) u_vector (
    .gated_clk (read_clk), .loads (pix_take && run_start));

endmodule

// Reference fill
module hold_dead_ref_fill (
  input logic       rst_n,
  input logic       clear,
  input logic       take,
  input logic       high_half,
  input logic [4:0] block_x,
  input logic       low_clk,
  input logic       write_clk
);

  hold_dead_check #(.NAME("ref_fill low_half")) u_low (
    .gated_clk (low_clk), .loads (take && !high_half));
  hold_dead_check #(.NAME("ref_fill block_x")) u_block_x (
    .gated_clk (write_clk), .loads (!rst_n || clear || (take && high_half)));
  hold_dead_check #(.NAME("ref_fill block_y"), .LIVE(1)) u_block_y (
    .gated_clk (write_clk), .loads (!rst_n || clear || (take && high_half && block_x == 5'd19)));

  // The write word has no reset term, so reset and clear edges hold it
  hold_dead_check #(.NAME("ref_fill wr_buf wr_bank wr_addr wr_data"), .LIVE(1)) u_write (
    .gated_clk (write_clk), .loads (take && high_half));

endmodule

// Gain and blend
module hold_dead_gain_blend (
  input logic pix_take,
  input logic cr_loads,
  input logic stage_0_clk,
  input logic stage_11_clk
);

  hold_dead_check #(.NAME("gain_blend luma_0 chroma_0 flags_0")) u_stage_0 (
    .gated_clk (stage_0_clk), .loads (pix_take));
  hold_dead_check #(.NAME("gain_blend cr_hold"), .LIVE(1)) u_cr_hold (
    .gated_clk (stage_11_clk), .loads (cr_loads));

endmodule

bind apb_regs hold_dead_apb_regs #(.COEF_PHASES(COEF_PHASES)) u_hold_dead (
  .*,
  .address_ctrl   (ADDR_CTRL),
  .address_frame  (ADDR_FRAME),
  .address_t      (ADDR_T),
  .address_a_warp (ADDR_A_WARP),
  .address_b_warp (ADDR_B_WARP),
  .address_a_gain (ADDR_A_GAIN),
  .address_b_gain (ADDR_B_GAIN),
  .address_weight (ADDR_WEIGHT),
  .address_coef   (ADDR_COEF)
);
bind shadow_regs hold_dead_shadow_regs u_hold_dead (.*);
bind param_interp hold_dead_param_interp u_hold_dead (.*);
bind frame_ctrl hold_dead_frame_ctrl u_hold_dead (.*);
bind coord_gen hold_dead_coord_gen u_hold_dead (
  .*,
  .centre_base   (centre_state == CENTRE_BASE),
  .centre_first  (centre_state == CENTRE_FIRST),
  .centre_window (centre_state == CENTRE_WINDOW),
  .centre_ready  (centre_state == CENTRE_READY)
);
bind motion_buf hold_dead_motion_buf u_hold_dead (.*);
bind ref_fill hold_dead_ref_fill u_hold_dead (.*);
bind gain_blend hold_dead_gain_blend u_hold_dead (
  .*,
  .cr_loads (valid[10] && !delay[10].flags.col_odd && !delay[10].flags.row_odd)
);

// Clock gate open conditions

// Count the rises of every clock gate in the design
module gate_open_probe (
  input logic gated_clk
);

  int unsigned rises = 0;

  always @(posedge gated_clk) begin
    rises++;
  end

  final begin
    $display("gate_open: gate %m, %0d rises", rises);
  end

endmodule

// One gate: its clock may rise only at an edge where the open condition held.
// The gate is named by its instance path inside the module that the check is
// bound to, with its generate loop and index where it has one.
module gate_open_check #(
  parameter string LOOP  = "",
  parameter int    INDEX = 0,
  parameter string GATE  = ""
) (
  input logic clk,
  input logic gated_clk,
  input logic open
);

  // Every gate is open while the block's s_scan_en is 1. The pin is read at
  // the block itself, so no net inside the block stands in for it.
  logic scan_en;
  assign scan_en = zblend.s_scan_en;

  string       name;
  logic        latched;
  logic        allowed = 1'b1;
  int unsigned rises = 0;
  int unsigned judged = 0;
  int unsigned misses = 0;

  initial begin
    name = (LOOP == "") ? GATE : $sformatf("%s[%0d].%s", LOOP, INDEX, GATE);
  end

  // Latch the condition while clk is low, as the cell latches its enable
  always_latch begin
    if (!clk) begin
      latched = open || scan_en;
    end
  end

  always @(posedge clk) begin
    allowed = latched;
  end

  always @(posedge gated_clk) begin
    rises++;
  end

  // Judge each rise at the falling edge after it, and report the first miss
  always @(negedge clk) begin
    if (rises != judged && !allowed) begin
      misses++;
      if (misses == 1) begin
        $error("gate_open: %s rose with its open condition false (%m)", name);
      end
    end
    judged = rises;
  end

  final begin
    $display("gate_open: checked %s, %0d rises, %0d with the condition false (%m)", name, rises,
             misses);
  end

endmodule

// APB register file, on pclk
// A set word loads at the edge that ends a write which the block answers
// without PSLVERR. That is formed here from the response registers and the
// byte address of the register map, apart from the RTL's write decode, so
// that a decode which opens a gate too often is seen.
module gate_open_apb_regs
  import zblend_pkg::*;
#(
  parameter int COEF_PHASES = 32
) (
  input logic                         pclk,
  input logic                         presetn,
  input logic                         set_rst_n,
  input logic                         psel,
  input logic                         penable,
  input logic                         pwrite,
  input logic [11:0]                  paddr,
  input logic                         pready_q,
  input logic                         pslverr_q,
  input logic                         commit_go,
  input logic                         start,
  input logic                         ack_sync,
  input logic                         need_sync,
  input logic [4:0]                   error_clear,
  input logic [4:0]                   err_req_sync,
  input logic [4:0]                   err_ack_q,
  input logic                         response_clk,
  input logic                         control_clk,
  input logic                         factor_clk,
  input logic [2*WARP_TERMS-1:0]      warp_clk,
  input logic [2*GAIN_TERMS+3:0]      gain_clk,
  input logic [COEF_PHASES-1:0]       coef_clk,
  input logic                         status_clk,
  input logic                         error_clk
);

  logic        written;
  logic [11:0] address;

  assign written = presetn && psel && penable && pready_q && pwrite && !pslverr_q;
  assign address = {paddr[11:2], 2'b00};

  gate_open_check #(.GATE("u_response_gate")) u_response (
    .clk (pclk), .gated_clk (response_clk), .open (!presetn || (psel && !pready_q)));
  gate_open_check #(.GATE("u_control_gate")) u_control (
    .clk (pclk), .gated_clk (control_clk), .open (!set_rst_n || (written && address == 12'h004)));
  gate_open_check #(.GATE("u_factor_gate")) u_factor (
    .clk (pclk), .gated_clk (factor_clk), .open (!set_rst_n || (written && address == 12'h008)));

  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_a_warp
    gate_open_check #(.LOOP("g_a_warp"), .INDEX(k), .GATE("u_warp_gate")) u_check (
      .clk       (pclk),
      .gated_clk (warp_clk[k]),
      .open      (!set_rst_n || (written && address == 12'h010 + 12'(4 * k))));
  end

  for (genvar k = 0; k < WARP_TERMS; k++) begin : g_b_warp
    gate_open_check #(.LOOP("g_b_warp"), .INDEX(k), .GATE("u_warp_gate")) u_check (
      .clk       (pclk),
      .gated_clk (warp_clk[WARP_TERMS + k]),
      .open      (!set_rst_n || (written && address == 12'h030 + 12'(4 * k))));
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_a_gain
    gate_open_check #(.LOOP("g_a_gain"), .INDEX(k), .GATE("u_gain_gate")) u_check (
      .clk       (pclk),
      .gated_clk (gain_clk[k]),
      .open      (!set_rst_n || (written && address == 12'h050 + 12'(4 * k))));
  end

  for (genvar k = 0; k < GAIN_TERMS; k++) begin : g_b_gain
    gate_open_check #(.LOOP("g_b_gain"), .INDEX(k), .GATE("u_gain_gate")) u_check (
      .clk       (pclk),
      .gated_clk (gain_clk[GAIN_TERMS + k]),
      .open      (!set_rst_n || (written && address == 12'h060 + 12'(4 * k))));
  end

  for (genvar k = 0; k < 4; k++) begin : g_weight
    gate_open_check #(.LOOP("g_weight"), .INDEX(k), .GATE("u_gain_gate")) u_check (
      .clk       (pclk),
      .gated_clk (gain_clk[2 * GAIN_TERMS + k]),
      .open      (!set_rst_n || (written && address == 12'h080 + 12'(4 * k))));
  end

  for (genvar p = 0; p < COEF_PHASES; p++) begin : g_coef
    gate_open_check #(.LOOP("g_coef"), .INDEX(p), .GATE("u_coef_gate")) u_check (
      .clk       (pclk),
      .gated_clk (coef_clk[p]),
      .open      (!set_rst_n || (written && address == 12'h400 + 12'(4 * p))));
  end

  gate_open_check #(.GATE("u_status_gate")) u_status (
    .clk       (pclk),
    .gated_clk (status_clk),
    .open      (!presetn || !set_rst_n || commit_go || start || ack_sync || need_sync));
  gate_open_check #(.GATE("u_error_gate")) u_error (
    .clk       (pclk),
    .gated_clk (error_clk),
    .open      (!presetn || error_clear != 5'd0 || err_req_sync != err_ack_q));

endmodule

// Shadow registers
module gate_open_shadow_regs
  import zblend_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             load,
  input logic             interp_wr,
  input logic [3:0]       interp_index,
  input logic [4:0]       events,
  input logic [4:0]       err_start,
  input logic [4:0]       err_req_q,
  input logic [4:0]       err_ack_sync,
  input logic             active_clk,
  input logic [TERMS-1:0] term_clk,
  input logic             target_clk,
  input logic             error_clk
);

  gate_open_check #(.GATE("u_active_gate")) u_active (
    .clk, .gated_clk (active_clk), .open (!rst_n || load));

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    gate_open_check #(.LOOP("g_term"), .INDEX(k), .GATE("u_term_gate")) u_check (
      .clk, .gated_clk (term_clk[k]), .open (!rst_n || load || (interp_wr && interp_index == 4'(k))));
  end

  gate_open_check #(.GATE("u_target_gate")) u_target (
    .clk, .gated_clk (target_clk), .open (load));
  gate_open_check #(.GATE("u_error_gate")) u_error (
    .clk,
    .gated_clk (error_clk),
    .open      (!rst_n || events != 5'd0 || err_start != 5'd0 || (err_req_q & err_ack_sync) != 5'd0));

endmodule

// Parameter interpolator
module gate_open_param_interp (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic issue_q,
  input logic issue_clk,
  input logic factor_clk,
  input logic valid_clk,
  input logic stage1_clk,
  input logic stage2_clk,
  input logic stage3_clk,
  input logic stage4_clk
);

  // Rebuild the valid bits of stages 1 to 4 from the issue state
  logic [4:1] term = '1;

  always @(posedge clk) begin
    term <= rst_n ? {term[3:1], issue_q} : '0;
  end

  gate_open_check #(.GATE("u_issue_gate")) u_issue (
    .clk, .gated_clk (issue_clk), .open (!rst_n || start || issue_q));
  gate_open_check #(.GATE("u_factor_gate")) u_factor (
    .clk, .gated_clk (factor_clk), .open (start));
  gate_open_check #(.GATE("u_valid_gate")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || issue_q || |term));
  gate_open_check #(.GATE("u_stage1_gate")) u_stage1 (
    .clk, .gated_clk (stage1_clk), .open (issue_q));
  gate_open_check #(.GATE("u_stage2_gate")) u_stage2 (
    .clk, .gated_clk (stage2_clk), .open (term[1]));
  gate_open_check #(.GATE("u_stage3_gate")) u_stage3 (
    .clk, .gated_clk (stage3_clk), .open (term[2]));
  gate_open_check #(.GATE("u_stage4_gate")) u_stage4 (
    .clk, .gated_clk (stage4_clk), .open (term[3]));

endmodule

// Frame and stream control
module gate_open_frame_ctrl (
  input logic       clk,
  input logic       rst_n,
  input logic       set_loaded,
  input logic       frame_go,
  input logic       pix_take,
  input logic [5:0] pix_col,
  input logic [4:0] pix_row,
  input logic       pix_tile_x_end,
  input logic       mv_take,
  input logic [4:0] mv_beat,
  input logic       ref_take,
  input logic       abort,
  input logic       request_issue,
  input logic       tile_count_clk,
  input logic       pixel_clk,
  input logic       tile_column_clk,
  input logic       tile_row_clk,
  input logic       motion_clk,
  input logic       field_clk,
  input logic       reference_clk,
  input logic       request_clk
);

  logic tile_end;
  logic field_end;

  assign tile_end  = pix_take && pix_col == 6'd63 && pix_row == 5'd31;
  assign field_end = mv_take && mv_beat == 5'd31;

  gate_open_check #(.GATE("u_tile_count_gate")) u_tile_count (
    .clk, .gated_clk (tile_count_clk), .open (!rst_n || set_loaded));
  gate_open_check #(.GATE("u_pixel_gate")) u_pixel (
    .clk, .gated_clk (pixel_clk), .open (!rst_n || frame_go || pix_take));
  gate_open_check #(.GATE("u_tile_column_gate")) u_tile_column (
    .clk, .gated_clk (tile_column_clk), .open (!rst_n || frame_go || tile_end));
  gate_open_check #(.GATE("u_tile_row_gate")) u_tile_row (
    .clk, .gated_clk (tile_row_clk), .open (!rst_n || frame_go || (tile_end && pix_tile_x_end)));
  gate_open_check #(.GATE("u_motion_gate")) u_motion (
    .clk, .gated_clk (motion_clk), .open (!rst_n || frame_go || mv_take));
  gate_open_check #(.GATE("u_field_gate")) u_field (
    .clk, .gated_clk (field_clk), .open (!rst_n || frame_go || field_end));
  gate_open_check #(.GATE("u_reference_gate")) u_reference (
    .clk, .gated_clk (reference_clk), .open (!rst_n || frame_go || abort || ref_take));
  gate_open_check #(.GATE("u_request_gate")) u_request (
    .clk, .gated_clk (request_clk), .open (!rst_n || frame_go || request_issue));

endmodule

// Coordinate generator
module gate_open_coord_gen (
  input logic       clk,
  input logic       rst_n,
  input logic       pix_take,
  input logic       pix_row_first,
  input logic       pix_tile_first,
  input logic       pix_tile_col_zero,
  input logic       state_base,
  input logic       state_first,
  input logic       state_window,
  input logic       state_ready,
  input logic       centre_row_end,
  input logic       win_taken,
  input logic       slot_select,
  input logic       position_clk,
  input logic       row_clk,
  input logic       tile_clk,
  input logic       tile_row_clk,
  input logic       window_clk,
  input logic       centre_row_clk,
  input logic       corner_clk,
  input logic [1:0] slot_clk,
  input logic       relative_clk,
  input logic       sample_clk
);

  // Rebuild the valid bits of edges n+1 and n+2 from the pixel takes
  logic [1:0] pixel = '1;

  always @(posedge clk) begin
    pixel <= rst_n ? {pixel[0], pix_take} : '0;
  end

  gate_open_check #(.GATE("u_position_gate")) u_position (
    .clk, .gated_clk (position_clk), .open (pix_take));
  gate_open_check #(.GATE("u_row_gate")) u_row (
    .clk, .gated_clk (row_clk), .open (pix_take && pix_row_first));
  gate_open_check #(.GATE("u_tile_gate")) u_tile (
    .clk, .gated_clk (tile_clk), .open (pix_take && pix_tile_first));
  gate_open_check #(.GATE("u_tile_row_gate")) u_tile_row (
    .clk, .gated_clk (tile_row_clk), .open (pix_take && pix_tile_first && pix_tile_col_zero));
  gate_open_check #(.GATE("u_window_gate")) u_window (
    .clk, .gated_clk (window_clk), .open (state_base || state_first || (state_ready && win_taken)));
  gate_open_check #(.GATE("u_centre_row_gate")) u_centre_row (
    .clk,
    .gated_clk (centre_row_clk),
    .open      (state_first || (state_ready && win_taken && centre_row_end)));
  gate_open_check #(.GATE("u_corner_gate")) u_corner (
    .clk, .gated_clk (corner_clk), .open (state_window));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    gate_open_check #(.LOOP("g_slot"), .INDEX(s), .GATE("u_slot_gate")) u_check (
      .clk, .gated_clk (slot_clk[s]), .open (win_taken && slot_select == 1'(s)));
  end

  gate_open_check #(.GATE("u_relative_gate")) u_relative (
    .clk, .gated_clk (relative_clk), .open (pixel[0]));
  gate_open_check #(.GATE("u_sample_gate")) u_sample (
    .clk, .gated_clk (sample_clk), .open (pixel[1]));

endmodule

// Motion buffer
module gate_open_motion_buf (
  input logic       clk,
  input logic       wr_take,
  input logic [1:0] first_read,
  input logic       pix_take,
  input logic [5:0] pix_col,
  input logic       write_clk,
  input logic       read_clk,
  input logic       vector_clk
);

  logic run_start;

  assign run_start = pix_take && pix_col[2:0] == 3'd0;

  gate_open_check #(.GATE("u_write_gate")) u_write (
    .clk, .gated_clk (write_clk), .open (wr_take));
  gate_open_check #(.GATE("u_read_gate")) u_read (
    .clk, .gated_clk (read_clk), .open (first_read != 2'b00 || run_start));
  gate_open_check #(.GATE("u_vector_gate")) u_vector (
    .clk, .gated_clk (vector_clk), .open (run_start));

endmodule

// Reference fill
module gate_open_ref_fill (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic take,
  input logic high_half,
  input logic low_clk,
  input logic write_clk,
  input logic block_clk
);

  gate_open_check #(.GATE("u_low_gate")) u_low (
    .clk, .gated_clk (low_clk), .open (take && !high_half));
  gate_open_check #(.GATE("u_write_gate")) u_write (
    .clk, .gated_clk (write_clk), .open (take && high_half));
  gate_open_check #(.GATE("u_block_gate")) u_block (
    .clk, .gated_clk (block_clk), .open (!rst_n || clear || (take && high_half)));

endmodule

// Reference path valid bits
module gate_open_ref_path (
  input logic clk,
  input logic rst_n,
  input logic rd_valid,
  input logic valid_clk
);

  // Rebuild the valid bits of edges n+3 to n+9 from the reads
  logic [9:3] pixel = '1;

  always @(posedge clk) begin
    pixel <= rst_n ? {pixel[8:3], rd_valid} : '0;
  end

  gate_open_check #(.GATE("u_valid_gate")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || rd_valid || |pixel));

endmodule

// Reference buffer
module gate_open_ref_buf (
  input logic clk,
  input logic wr_en,
  input logic rd_valid,
  input logic access_clk
);

  gate_open_check #(.GATE("u_access_gate")) u_access (
    .clk, .gated_clk (access_clk), .open (wr_en || rd_valid));

endmodule

// The three units below the reference path take the read valid bit (rd_valid)
// as valid[2], and rebuild the later valid bits from it alone. They see no
// reset, which can only leave a stage open a few cycles longer.

// Window-select crossbar
module gate_open_win_xbar (
  input logic       clk,
  input logic [5:2] valid,
  input logic       rotation_clk,
  input logic       column_clk,
  input logic       row_clk
);

  logic [5:3] pixel = '1;

  always @(posedge clk) begin
    pixel <= {pixel[4:3], valid[2]};
  end

  gate_open_check #(.GATE("u_rotation_gate")) u_rotation (
    .clk, .gated_clk (rotation_clk), .open (valid[2] || |pixel[4:3]));
  gate_open_check #(.GATE("u_column_gate")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[4]));
  gate_open_check #(.GATE("u_row_gate")) u_row (
    .clk, .gated_clk (row_clk), .open (pixel[5]));

endmodule

// Luma resampler
module gate_open_luma_resamp (
  input logic       clk,
  input logic [9:2] valid,
  input logic       taps_clk,
  input logic       vertical_clk,
  input logic       column_clk,
  input logic       horizontal_clk,
  input logic       output_clk
);

  logic [9:3] pixel = '1;

  always @(posedge clk) begin
    pixel <= {pixel[8:3], valid[2]};
  end

  gate_open_check #(.GATE("u_taps_gate")) u_taps (
    .clk, .gated_clk (taps_clk), .open (valid[2] || |pixel[7:3]));
  gate_open_check #(.GATE("u_vertical_gate")) u_vertical (
    .clk, .gated_clk (vertical_clk), .open (pixel[6]));
  gate_open_check #(.GATE("u_column_gate")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[7]));
  gate_open_check #(.GATE("u_horizontal_gate")) u_horizontal (
    .clk, .gated_clk (horizontal_clk), .open (pixel[8]));
  gate_open_check #(.GATE("u_output_gate")) u_output (
    .clk, .gated_clk (output_clk), .open (pixel[9]));

endmodule

// Chroma resampler
module gate_open_chroma_resamp (
  input logic       clk,
  input logic [9:2] valid,
  input logic       fraction_clk,
  input logic       row_clk,
  input logic       row_add_clk,
  input logic       column_clk,
  input logic       output_clk
);

  logic [9:3] pixel = '1;

  always @(posedge clk) begin
    pixel <= {pixel[8:3], valid[2]};
  end

  gate_open_check #(.GATE("u_fraction_gate")) u_fraction (
    .clk, .gated_clk (fraction_clk), .open (valid[2] || |pixel[7:3]));
  gate_open_check #(.GATE("u_row_gate")) u_row (
    .clk, .gated_clk (row_clk), .open (pixel[6]));
  gate_open_check #(.GATE("u_row_add_gate")) u_row_add (
    .clk, .gated_clk (row_add_clk), .open (pixel[7]));
  gate_open_check #(.GATE("u_column_gate")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[8]));
  gate_open_check #(.GATE("u_output_gate")) u_output (
    .clk, .gated_clk (output_clk), .open (pixel[9]));

endmodule

// Gain and blend
module gate_open_gain_blend (
  input logic clk,
  input logic rst_n,
  input logic pix_take,
  input logic valid_clk,
  input logic stage_0_clk,
  input logic stage_1_clk,
  input logic delay_clk,
  input logic stage_11_clk,
  input logic stage_12_clk,
  input logic stage_13_clk,
  input logic stage_14_clk,
  input logic stage_15_clk,
  input logic output_clk
);

  // Rebuild the valid bits of edges n to n+15 from the pixel takes
  logic [15:0] pixel = '1;

  always @(posedge clk) begin
    pixel <= rst_n ? {pixel[14:0], pix_take} : '0;
  end

  gate_open_check #(.GATE("u_valid_gate")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || pix_take || |pixel));
  gate_open_check #(.GATE("u_stage_0_gate")) u_stage_0 (
    .clk, .gated_clk (stage_0_clk), .open (pix_take));
  gate_open_check #(.GATE("u_stage_1_gate")) u_stage_1 (
    .clk, .gated_clk (stage_1_clk), .open (pixel[0]));
  gate_open_check #(.GATE("u_delay_gate")) u_delay (
    .clk, .gated_clk (delay_clk), .open (|pixel[9:1]));
  gate_open_check #(.GATE("u_stage_11_gate")) u_stage_11 (
    .clk, .gated_clk (stage_11_clk), .open (pixel[10]));
  gate_open_check #(.GATE("u_stage_12_gate")) u_stage_12 (
    .clk, .gated_clk (stage_12_clk), .open (pixel[11]));
  gate_open_check #(.GATE("u_stage_13_gate")) u_stage_13 (
    .clk, .gated_clk (stage_13_clk), .open (pixel[12]));
  gate_open_check #(.GATE("u_stage_14_gate")) u_stage_14 (
    .clk, .gated_clk (stage_14_clk), .open (pixel[13]));
  gate_open_check #(.GATE("u_stage_15_gate")) u_stage_15 (
    .clk, .gated_clk (stage_15_clk), .open (pixel[14]));
  gate_open_check #(.GATE("u_output_gate")) u_output (
    .clk, .gated_clk (output_clk), .open (rst_n && pixel[15]));

endmodule

bind clock_gate gate_open_probe u_gate_probe (.gated_clk);
bind apb_regs gate_open_apb_regs #(.COEF_PHASES(COEF_PHASES)) u_gate_open (.*);
bind shadow_regs gate_open_shadow_regs u_gate_open (.*);
bind param_interp gate_open_param_interp u_gate_open (.*);
bind frame_ctrl gate_open_frame_ctrl u_gate_open (.*);
bind coord_gen gate_open_coord_gen u_gate_open (
  .*,
  .state_base   (centre_state == CENTRE_BASE),
  .state_first  (centre_state == CENTRE_FIRST),
  .state_window (centre_state == CENTRE_WINDOW),
  .state_ready  (centre_state == CENTRE_READY)
);
bind motion_buf gate_open_motion_buf u_gate_open (.*);
bind ref_fill gate_open_ref_fill u_gate_open (.*);
bind ref_path gate_open_ref_path u_gate_open (.*);
bind ref_buf gate_open_ref_buf u_gate_open (.*);
bind win_xbar gate_open_win_xbar u_gate_open (.*);
bind luma_resamp gate_open_luma_resamp u_gate_open (.*);
bind chroma_resamp gate_open_chroma_resamp u_gate_open (.*);
bind gain_blend gate_open_gain_blend u_gate_open (.*);

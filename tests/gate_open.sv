// Clock gate open conditions

// One gate: its clock may rise only at an edge where the open condition held
module gate_open_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic gated_clk,
  input logic open
);

  // Every gate is open while the block's s_scan_en is 1. The pin is read at
  // the block itself, so no net inside the block stands in for it.
  logic scan_en;
  assign scan_en = zblend.s_scan_en;

  logic        latched;
  logic        allowed = 1'b1;
  int unsigned rises = 0;
  int unsigned judged = 0;
  int unsigned misses = 0;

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
        $error("gate_open: %s rose with its open condition false", NAME);
      end
    end
    judged = rises;
  end

  final begin
    $display("gate_open: checked %s, %0d rises, %0d with the condition false (%m)", NAME, rises,
             misses);
  end

endmodule

// APB register file, on pclk
module gate_open_apb_regs (
  input logic       pclk,
  input logic       presetn,
  input logic       set_rst_n,
  input logic       decode,
  input logic       write_control,
  input logic       write_warp,
  input logic       write_gain,
  input logic       write_coef,
  input logic       commit_go,
  input logic       start,
  input logic       ack_sync,
  input logic       need_sync,
  input logic [4:0] error_clear,
  input logic [4:0] err_req_sync,
  input logic [4:0] err_ack_q,
  input logic       response_clk,
  input logic       control_clk,
  input logic       warp_clk,
  input logic       gain_clk,
  input logic       coef_clk,
  input logic       status_clk,
  input logic       error_clk
);

  gate_open_check #(.NAME("apb_regs response")) u_response (
    .clk (pclk), .gated_clk (response_clk), .open (!presetn || decode));
  gate_open_check #(.NAME("apb_regs control")) u_control (
    .clk (pclk), .gated_clk (control_clk), .open (!set_rst_n || write_control));
  gate_open_check #(.NAME("apb_regs warp")) u_warp (
    .clk (pclk), .gated_clk (warp_clk), .open (!set_rst_n || write_warp));
  gate_open_check #(.NAME("apb_regs gain")) u_gain (
    .clk (pclk), .gated_clk (gain_clk), .open (!set_rst_n || write_gain));
  gate_open_check #(.NAME("apb_regs coef")) u_coef (
    .clk (pclk), .gated_clk (coef_clk), .open (!set_rst_n || write_coef));
  gate_open_check #(.NAME("apb_regs status")) u_status (
    .clk       (pclk),
    .gated_clk (status_clk),
    .open      (!presetn || !set_rst_n || commit_go || start || ack_sync || need_sync));
  gate_open_check #(.NAME("apb_regs error")) u_error (
    .clk       (pclk),
    .gated_clk (error_clk),
    .open      (!presetn || error_clear != 5'd0 || err_req_sync != err_ack_q));

endmodule

// Shadow registers
module gate_open_shadow_regs (
  input logic       clk,
  input logic       rst_n,
  input logic       load,
  input logic       interp_wr,
  input logic [4:0] events,
  input logic [4:0] err_start,
  input logic [4:0] err_req_q,
  input logic [4:0] err_ack_sync,
  input logic       active_clk,
  input logic       term_clk,
  input logic       target_clk,
  input logic       error_clk
);

  gate_open_check #(.NAME("shadow_regs active")) u_active (
    .clk, .gated_clk (active_clk), .open (!rst_n || load));
  gate_open_check #(.NAME("shadow_regs term")) u_term (
    .clk, .gated_clk (term_clk), .open (!rst_n || load || interp_wr));
  gate_open_check #(.NAME("shadow_regs target")) u_target (
    .clk, .gated_clk (target_clk), .open (load));
  gate_open_check #(.NAME("shadow_regs error")) u_error (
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

  gate_open_check #(.NAME("param_interp issue")) u_issue (
    .clk, .gated_clk (issue_clk), .open (!rst_n || start || issue_q));
  gate_open_check #(.NAME("param_interp valid")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || issue_q || |term));
  gate_open_check #(.NAME("param_interp stage 1")) u_stage1 (
    .clk, .gated_clk (stage1_clk), .open (issue_q));
  gate_open_check #(.NAME("param_interp stage 2")) u_stage2 (
    .clk, .gated_clk (stage2_clk), .open (term[1]));
  gate_open_check #(.NAME("param_interp stage 3")) u_stage3 (
    .clk, .gated_clk (stage3_clk), .open (term[2]));
  gate_open_check #(.NAME("param_interp stage 4")) u_stage4 (
    .clk, .gated_clk (stage4_clk), .open (term[3]));

endmodule

// Frame and stream control
module gate_open_frame_ctrl (
  input logic clk,
  input logic rst_n,
  input logic set_loaded,
  input logic frame_go,
  input logic pix_take,
  input logic mv_take,
  input logic ref_take,
  input logic abort,
  input logic request_issue,
  input logic tile_count_clk,
  input logic pixel_clk,
  input logic motion_clk,
  input logic reference_clk,
  input logic request_clk
);

  gate_open_check #(.NAME("frame_ctrl tile count")) u_tile_count (
    .clk, .gated_clk (tile_count_clk), .open (!rst_n || set_loaded));
  gate_open_check #(.NAME("frame_ctrl pixel")) u_pixel (
    .clk, .gated_clk (pixel_clk), .open (!rst_n || frame_go || pix_take));
  gate_open_check #(.NAME("frame_ctrl motion")) u_motion (
    .clk, .gated_clk (motion_clk), .open (!rst_n || frame_go || mv_take));
  gate_open_check #(.NAME("frame_ctrl reference")) u_reference (
    .clk, .gated_clk (reference_clk), .open (!rst_n || frame_go || abort || ref_take));
  gate_open_check #(.NAME("frame_ctrl request")) u_request (
    .clk, .gated_clk (request_clk), .open (!rst_n || frame_go || request_issue));

endmodule

// Coordinate generator
module gate_open_coord_gen (
  input logic clk,
  input logic rst_n,
  input logic pix_take,
  input logic pix_row_first,
  input logic pix_tile_first,
  input logic pix_tile_col_zero,
  input logic centre_walk,
  input logic win_taken,
  input logic position_clk,
  input logic row_clk,
  input logic tile_clk,
  input logic tile_row_clk,
  input logic window_clk,
  input logic relative_clk,
  input logic sample_clk
);

  // Rebuild the valid bits of edges n+1 and n+2 from the pixel takes
  logic [1:0] pixel = '1;

  always @(posedge clk) begin
    pixel <= rst_n ? {pixel[0], pix_take} : '0;
  end

  gate_open_check #(.NAME("coord_gen position")) u_position (
    .clk, .gated_clk (position_clk), .open (pix_take));
  gate_open_check #(.NAME("coord_gen row")) u_row (
    .clk, .gated_clk (row_clk), .open (pix_take && pix_row_first));
  gate_open_check #(.NAME("coord_gen tile")) u_tile (
    .clk, .gated_clk (tile_clk), .open (pix_take && pix_tile_first));
  gate_open_check #(.NAME("coord_gen tile row")) u_tile_row (
    .clk, .gated_clk (tile_row_clk), .open (pix_take && pix_tile_first && pix_tile_col_zero));
  gate_open_check #(.NAME("coord_gen window")) u_window (
    .clk, .gated_clk (window_clk), .open (centre_walk || win_taken));
  gate_open_check #(.NAME("coord_gen relative")) u_relative (
    .clk, .gated_clk (relative_clk), .open (pixel[0]));
  gate_open_check #(.NAME("coord_gen sample")) u_sample (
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
  input logic       read_clk
);

  gate_open_check #(.NAME("motion_buf write")) u_write (
    .clk, .gated_clk (write_clk), .open (wr_take));
  gate_open_check #(.NAME("motion_buf read")) u_read (
    .clk,
    .gated_clk (read_clk),
    .open      (first_read != 2'b00 || (pix_take && pix_col[2:0] == 3'd0)));

endmodule

// Reference fill
module gate_open_ref_fill (
  input logic clk,
  input logic rst_n,
  input logic clear,
  input logic take,
  input logic high_half,
  input logic low_clk,
  input logic write_clk
);

  gate_open_check #(.NAME("ref_fill low half")) u_low (
    .clk, .gated_clk (low_clk), .open (take && !high_half));
  gate_open_check #(.NAME("ref_fill write word")) u_write (
    .clk, .gated_clk (write_clk), .open (!rst_n || clear || (take && high_half)));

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

  gate_open_check #(.NAME("ref_path valid")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || rd_valid || |pixel));

endmodule

// Reference buffer
module gate_open_ref_buf (
  input logic clk,
  input logic wr_en,
  input logic rd_valid,
  input logic access_clk
);

  gate_open_check #(.NAME("ref_buf access")) u_access (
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

  gate_open_check #(.NAME("win_xbar rotation")) u_rotation (
    .clk, .gated_clk (rotation_clk), .open (valid[2] || |pixel[4:3]));
  gate_open_check #(.NAME("win_xbar column")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[4]));
  gate_open_check #(.NAME("win_xbar row")) u_row (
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

  gate_open_check #(.NAME("luma_resamp taps")) u_taps (
    .clk, .gated_clk (taps_clk), .open (valid[2] || |pixel[7:3]));
  gate_open_check #(.NAME("luma_resamp vertical")) u_vertical (
    .clk, .gated_clk (vertical_clk), .open (pixel[6]));
  gate_open_check #(.NAME("luma_resamp column")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[7]));
  gate_open_check #(.NAME("luma_resamp horizontal")) u_horizontal (
    .clk, .gated_clk (horizontal_clk), .open (pixel[8]));
  gate_open_check #(.NAME("luma_resamp output")) u_output (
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

  gate_open_check #(.NAME("chroma_resamp fraction")) u_fraction (
    .clk, .gated_clk (fraction_clk), .open (valid[2] || |pixel[7:3]));
  gate_open_check #(.NAME("chroma_resamp row")) u_row (
    .clk, .gated_clk (row_clk), .open (pixel[6]));
  gate_open_check #(.NAME("chroma_resamp row add")) u_row_add (
    .clk, .gated_clk (row_add_clk), .open (pixel[7]));
  gate_open_check #(.NAME("chroma_resamp column")) u_column (
    .clk, .gated_clk (column_clk), .open (pixel[8]));
  gate_open_check #(.NAME("chroma_resamp output")) u_output (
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

  gate_open_check #(.NAME("gain_blend valid")) u_valid (
    .clk, .gated_clk (valid_clk), .open (!rst_n || pix_take || |pixel));
  gate_open_check #(.NAME("gain_blend stage 0")) u_stage_0 (
    .clk, .gated_clk (stage_0_clk), .open (pix_take));
  gate_open_check #(.NAME("gain_blend stage 1")) u_stage_1 (
    .clk, .gated_clk (stage_1_clk), .open (pixel[0]));
  gate_open_check #(.NAME("gain_blend delay line")) u_delay (
    .clk, .gated_clk (delay_clk), .open (|pixel[9:1]));
  gate_open_check #(.NAME("gain_blend stage 11")) u_stage_11 (
    .clk, .gated_clk (stage_11_clk), .open (pixel[10]));
  gate_open_check #(.NAME("gain_blend stage 12")) u_stage_12 (
    .clk, .gated_clk (stage_12_clk), .open (pixel[11]));
  gate_open_check #(.NAME("gain_blend stage 13")) u_stage_13 (
    .clk, .gated_clk (stage_13_clk), .open (pixel[12]));
  gate_open_check #(.NAME("gain_blend stage 14")) u_stage_14 (
    .clk, .gated_clk (stage_14_clk), .open (pixel[13]));
  gate_open_check #(.NAME("gain_blend stage 15")) u_stage_15 (
    .clk, .gated_clk (stage_15_clk), .open (pixel[14]));
  gate_open_check #(.NAME("gain_blend output")) u_output (
    .clk, .gated_clk (output_clk), .open (pixel[15]));

endmodule

bind apb_regs gate_open_apb_regs u_gate_open (.*);
bind shadow_regs gate_open_shadow_regs u_gate_open (.*);
bind param_interp gate_open_param_interp u_gate_open (.*);
bind frame_ctrl gate_open_frame_ctrl u_gate_open (.*);
bind coord_gen gate_open_coord_gen u_gate_open (
  .*,
  .centre_walk ((centre_state == CENTRE_BASE) || (centre_state == CENTRE_FIRST)
                || (centre_state == CENTRE_WINDOW))
);
bind motion_buf gate_open_motion_buf u_gate_open (.*);
bind ref_fill gate_open_ref_fill u_gate_open (.*);
bind ref_path gate_open_ref_path u_gate_open (.*);
bind ref_buf gate_open_ref_buf u_gate_open (.*);
bind win_xbar gate_open_win_xbar u_gate_open (.*);
bind luma_resamp gate_open_luma_resamp u_gate_open (.*);
bind chroma_resamp gate_open_chroma_resamp u_gate_open (.*);
bind gain_blend gate_open_gain_blend u_gate_open (.*);

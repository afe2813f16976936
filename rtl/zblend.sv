// Zoom-transition blender
module zblend
  import zblend_pkg::*;
#(
  parameter int COEF_PHASES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,

  input  logic         pix_in_tvalid,
  output logic         pix_in_tready,
  input  logic [19:0]  pix_in_tdata,
  input  logic         pix_in_tuser,
  input  logic         pix_in_tlast,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tuser,
  input  logic         ref_tlast,

  input  logic         mv_tvalid,
  output logic         mv_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  mv_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         mv_tuser,
  input  logic         mv_tlast,

  output logic         win_valid,
  input  logic         win_ready,
  output logic [13:0]  win_x,
  output logic [13:0]  win_y,
  output logic         win_sof,

  output logic         pix_out_valid,
  output logic [19:0]  pix_out_data,
  output logic         pix_out_user,
  output logic         pix_out_last,

  input  logic [11:0]  s_paddr,
  input  logic [2:0]   s_pprot,
  input  logic         s_penable,
  input  logic         s_pwrite,
  input  logic [31:0]  s_pwdata,
  input  logic [3:0]   s_pstrb,
  output logic [31:0]  s_prdata,
  output logic         s_pready,
  output logic         s_pslverr,
  input  logic         s_fsync,
  input  logic         s_scan_en,
  input  logic         s_test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [11:0]  n_paddr,
  output logic [2:0]   n_pprot,
  output logic         n_penable,
  output logic         n_pwrite,
  output logic [31:0]  n_pwdata,
  output logic [3:0]   n_pstrb,
  input  logic [31:0]  n_prdata,
  input  logic         n_pready,
  input  logic         n_pslverr,
  output logic         n_fsync,
  output logic         n_scan_en,
  output logic         n_test_mode,
  output logic [7:0]   n_scan_out
);

  localparam int SET_BITS = SET_COEF + 32 * COEF_PHASES;

  // Feedthroughs to the instance above
  assign n_paddr     = s_paddr;
  assign n_pprot     = s_pprot;
  assign n_penable   = s_penable;
  assign n_pwrite    = s_pwrite;
  assign n_pwdata    = s_pwdata;
  assign n_pstrb     = s_pstrb;
  assign n_scan_en   = s_scan_en;
  assign n_test_mode = s_test_mode;

  // Open every clock gate in shift
  // In capture the gates follow their enables, so that scan patterns reach
  // the enable logic.
  logic gates_open;

  assign gates_open = s_scan_en;

  // Scan chains are stitched after synthesis
  assign n_scan_out = '0;

  // Frame sync register beside its pin
  logic fsync_q;

  always_ff @(posedge clk) begin
    fsync_q <= s_fsync;
  end

  assign n_fsync = fsync_q;

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (s_test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (s_test_mode),
    .rst_n     (apb_rst_n)
  );

  // Test register of the macro bypass
  // Only a scan load sets it, and the core reset clears it, so test-mode
  // frames, which follow a core reset, read the macros. The attribute keeps
  // synthesis from reading a register that no function loads as a constant.
  (* keep *) logic macro_test_q;
  logic            macro_test;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      macro_test_q <= 1'b0;
    end
  end

  assign macro_test = s_test_mode & macro_test_q;

  // Register file and active set
  logic [SET_BITS-1:0]      prog_set;
  logic                     load_req;
  logic                     load_imm;
  logic                     load_ack;
  logic                     load_need;
  logic [4:0]               err_req;
  logic [4:0]               err_ack;
  logic [3:0]               err_event;
  logic                     core_idle;
  logic                     frame_go;
  logic                     set_loaded;

  logic                     act_bypass;
  logic [6:0]               act_tiles_x;
  logic [7:0]               act_tiles_y;
  logic [27:0]              act_xx;
  logic [27:0]              act_xy;
  logic [27:0]              act_x0;
  logic [27:0]              act_yx;
  logic [27:0]              act_yy;
  logic [27:0]              act_y0;
  logic [11:0]              act_gain_y;
  logic [11:0]              act_gain_cb;
  logic [11:0]              act_gain_cr;
  logic [127:0]             act_weight;
  logic [COEF_PHASES*32-1:0] act_coef;

  apb_regs #(.COEF_PHASES(COEF_PHASES)) u_apb_regs (
    .pclk      (pclk),
    .gates_open (gates_open),
    .presetn   (apb_rst_n),
    .psel      (psel),
    .paddr     (s_paddr),
    .penable   (s_penable),
    .pwrite    (s_pwrite),
    .pwdata    (s_pwdata),
    .pstrb     (s_pstrb),
    .n_prdata  (n_prdata),
    .n_pready  (n_pready),
    .n_pslverr (n_pslverr),
    .s_prdata  (s_prdata),
    .s_pready  (s_pready),
    .s_pslverr (s_pslverr),
    .prog_set  (prog_set),
    .req       (load_req),
    .imm       (load_imm),
    .ack       (load_ack),
    .need      (load_need),
    .err_req   (err_req),
    .err_ack   (err_ack)
  );

  shadow_regs #(.COEF_PHASES(COEF_PHASES)) u_shadow_regs (
    .clk         (clk),
    .gates_open  (gates_open),
    .rst_n       (core_rst_n),
    .fsync       (fsync_q),
    .prog_set    (prog_set),
    .req         (load_req),
    .imm         (load_imm),
    .core_idle   (core_idle),
    .err_event   ({1'b0, err_event}),
    .err_ack     (err_ack),
    .ack         (load_ack),
    .need        (load_need),
    .frame_go    (frame_go),
    .set_loaded  (set_loaded),
    .err_req     (err_req),
    .act_bypass  (act_bypass),
    .act_tiles_x (act_tiles_x),
    .act_tiles_y (act_tiles_y),
    .act_xx      (act_xx),
    .act_xy      (act_xy),
    .act_x0      (act_x0),
    .act_yx      (act_yx),
    .act_yy      (act_yy),
    .act_y0      (act_y0),
    .act_gain_y  (act_gain_y),
    .act_gain_cb (act_gain_cb),
    .act_gain_cr (act_gain_cr),
    .act_weight  (act_weight),
    .act_coef    (act_coef)
  );

  // Frame and stream control
  logic       fill_clear;
  logic       pix_take;
  logic       pix_buf;
  logic [5:0] pix_col;
  logic [4:0] pix_row;
  logic       pix_frame_first;
  logic       pix_tile_first;
  logic       pix_row_first;
  logic       pix_tile_col_zero;
  logic       pix_tile_last;
  logic       mv_take;
  logic       mv_buf;
  logic [4:0] mv_beat;
  logic [1:0] mv_first_read;
  logic       ref_take;
  logic       ref_buf;
  logic       ref_high;
  logic       win_pos_ready;
  logic       win_taken;
  logic       win_valid_q;
  logic       pix_out_valid_q;
  logic       pix_held;
  logic       mv_held;
  logic       ref_held;

  frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .gates_open        (gates_open),
    .rst_n             (core_rst_n),
    .act_bypass        (act_bypass),
    .act_tiles_x       (act_tiles_x),
    .act_tiles_y       (act_tiles_y),
    .frame_go          (frame_go),
    .set_loaded        (set_loaded),
    .core_idle         (core_idle),
    .fill_clear        (fill_clear),
    .err_event         (err_event),
    .pix_in_tvalid     (pix_in_tvalid),
    .pix_in_tuser      (pix_in_tuser),
    .pix_in_tlast      (pix_in_tlast),
    .pix_in_tready     (pix_in_tready),
    .pix_held          (pix_held),
    .pix_take          (pix_take),
    .pix_buf           (pix_buf),
    .pix_col           (pix_col),
    .pix_row           (pix_row),
    .pix_frame_first   (pix_frame_first),
    .pix_tile_first    (pix_tile_first),
    .pix_row_first     (pix_row_first),
    .pix_tile_col_zero (pix_tile_col_zero),
    .pix_tile_last     (pix_tile_last),
    .mv_tvalid         (mv_tvalid),
    .mv_tuser          (mv_tuser),
    .mv_tlast          (mv_tlast),
    .mv_tready         (mv_tready),
    .mv_held           (mv_held),
    .mv_take           (mv_take),
    .mv_buf            (mv_buf),
    .mv_beat           (mv_beat),
    .mv_first_read     (mv_first_read),
    .ref_tvalid        (ref_tvalid),
    .ref_tuser         (ref_tuser),
    .ref_tlast         (ref_tlast),
    .ref_tready        (ref_tready),
    .ref_held          (ref_held),
    .ref_take          (ref_take),
    .ref_buf           (ref_buf),
    .ref_high          (ref_high),
    .win_pos_ready     (win_pos_ready),
    .win_ready         (win_ready),
    .win_valid         (win_valid_q),
    .win_sof           (win_sof),
    .win_taken         (win_taken)
  );

  // Drop the valid outputs as soon as the core reset is asserted
  assign win_valid     = win_valid_q && core_rst_n;
  assign pix_out_valid = pix_out_valid_q && core_rst_n;

  // Hold the data of a beat kept back from its port. Loading whenever tready
  // is high keeps tvalid off the wide enables.
  logic [19:0]  pix_hold_data;
  logic [27:0]  mv_hold_data;
  logic [127:0] ref_hold_data;
  logic [19:0]  pix_data;
  logic [27:0]  mv_data;
  logic [127:0] ref_data;

  always_ff @(posedge clk) begin
    if (pix_in_tready) begin
      pix_hold_data <= pix_in_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (mv_tready) begin
      mv_hold_data <= mv_tdata[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (ref_tready) begin
      ref_hold_data <= ref_tdata;
    end
  end

  assign pix_data = pix_held ? pix_hold_data : pix_in_tdata;
  assign mv_data  = mv_held ? mv_hold_data : mv_tdata[27:0];
  assign ref_data = ref_held ? ref_hold_data : ref_tdata;

  // Motion vectors
  logic [9:0] mv_x;
  logic [9:0] mv_y;
  logic [7:0] mv_conf;

  motion_buf u_motion_buf (
    .clk        (clk),
    .gates_open (gates_open),
    .rst_n      (core_rst_n),
    .wr_take    (mv_take),
    .wr_buf     (mv_buf),
    .wr_beat    (mv_beat),
    .wr_data    (mv_data),
    .first_read (mv_first_read),
    .pix_take   (pix_take),
    .pix_buf    (pix_buf),
    .pix_col    (pix_col),
    .pix_row    (pix_row),
    .macro_test (macro_test),
    .mv_x       (mv_x),
    .mv_y       (mv_y),
    .mv_conf    (mv_conf)
  );

  // Sample positions
  logic       rd_valid;
  logic       rd_buf;
  logic [6:0] rd_xi;
  logic [5:0] rd_fx;
  logic [5:0] rd_yi;
  logic [5:0] rd_fy;

  coord_gen u_coord_gen (
    .clk               (clk),
    .gates_open        (gates_open),
    .rst_n             (core_rst_n),
    .act_bypass        (act_bypass),
    .act_tiles_x       (act_tiles_x),
    .act_xx            (act_xx),
    .act_xy            (act_xy),
    .act_x0            (act_x0),
    .act_yx            (act_yx),
    .act_yy            (act_yy),
    .act_y0            (act_y0),
    .frame_start       (frame_go),
    .win_taken         (win_taken),
    .win_pos_ready     (win_pos_ready),
    .win_x             (win_x),
    .win_y             (win_y),
    .pix_take          (pix_take),
    .pix_buf           (pix_buf),
    .pix_frame_first   (pix_frame_first),
    .pix_tile_first    (pix_tile_first),
    .pix_row_first     (pix_row_first),
    .pix_tile_col_zero (pix_tile_col_zero),
    .mv_x              (mv_x),
    .mv_y              (mv_y),
    .rd_valid          (rd_valid),
    .rd_buf            (rd_buf),
    .rd_xi             (rd_xi),
    .rd_fx             (rd_fx),
    .rd_yi             (rd_yi),
    .rd_fy             (rd_fy)
  );

  // Reference window fill
  logic         wr_en;
  logic         wr_buf;
  logic [1:0]   wr_bank;
  logic [5:0]   wr_addr;
  logic [255:0] wr_data;

  ref_fill u_ref_fill (
    .clk       (clk),
    .gates_open (gates_open),
    .rst_n     (core_rst_n),
    .clear     (fill_clear),
    .take      (ref_take),
    .fill_buf  (ref_buf),
    .high_half (ref_high),
    .beat      (ref_data),
    .wr_en     (wr_en),
    .wr_buf    (wr_buf),
    .wr_bank   (wr_bank),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data)
  );

  // Reference buffer and resamplers
  logic [9:0] ref_y;
  logic [9:0] ref_cb;
  logic [9:0] ref_cr;

  ref_path #(.COEF_PHASES(COEF_PHASES)) u_ref_path (
    .clk      (clk),
    .gates_open (gates_open),
    .rst_n    (core_rst_n),
    .wr_en    (wr_en),
    .wr_buf   (wr_buf),
    .wr_bank  (wr_bank),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_buf   (rd_buf),
    .rd_xi    (rd_xi),
    .rd_fx    (rd_fx),
    .rd_yi    (rd_yi),
    .rd_fy    (rd_fy),
    .coef     (act_coef),
    .macro_test (macro_test),
    .ref_y    (ref_y),
    .ref_cb   (ref_cb),
    .ref_cr   (ref_cr)
  );

  // Gain, blend and output register
  gain_blend u_gain_blend (
    .clk           (clk),
    .gates_open    (gates_open),
    .rst_n         (core_rst_n),
    .act_bypass    (act_bypass),
    .act_gain_y    (act_gain_y),
    .act_gain_cb   (act_gain_cb),
    .act_gain_cr   (act_gain_cr),
    .act_weight    (act_weight),
    .pix_take      (pix_take),
    .pix_data      (pix_data),
    .pix_col_odd   (pix_col[0]),
    .pix_row_odd   (pix_row[0]),
    .pix_first     (pix_frame_first),
    .pix_last      (pix_tile_last),
    .mv_conf       (mv_conf),
    .ref_y         (ref_y),
    .ref_cb        (ref_cb),
    .ref_cr        (ref_cr),
    .pix_out_valid (pix_out_valid_q),
    .pix_out_data  (pix_out_data),
    .pix_out_user  (pix_out_user),
    .pix_out_last  (pix_out_last)
  );

endmodule

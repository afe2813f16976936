// Frame and stream control
module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        act_bypass,
  input  logic [6:0]  act_tiles_x,
  input  logic [7:0]  act_tiles_y,

  input  logic        frame_go,
  output logic        core_idle,
  output logic        fill_clear,
  output logic [3:0]  err_event,

  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        pix_in_tready,
  output logic        pix_take,
  output logic        pix_buf,
  output logic [5:0]  pix_col,
  output logic [4:0]  pix_row,
  output logic        pix_frame_first,
  output logic        pix_tile_first,
  output logic        pix_row_first,
  output logic        pix_tile_col_zero,
  output logic        pix_tile_last,

  input  logic        mv_tvalid,
  input  logic        mv_tuser,
  input  logic        mv_tlast,
  output logic        mv_tready,
  output logic        mv_take,
  output logic        mv_buf,
  output logic [4:0]  mv_beat,
  output logic [1:0]  mv_first_read,

  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  input  logic        ref_tlast,
  output logic        ref_tready,
  output logic        ref_take,
  output logic        ref_buf,
  output logic        ref_high,

  input  logic        win_pos_ready,
  input  logic        win_ready,
  output logic        win_valid,
  output logic        win_sof,
  output logic        win_taken
);

  logic        frame_active;
  logic        abort;
  logic [14:0] tile_count;

  // Tiles in the frame
  always_ff @(posedge clk) begin
    tile_count <= act_tiles_x * act_tiles_y;
  end

  // Buffer and macro residency, indexed by tile parity
  logic [1:0] window_resident;
  logic [1:0] field_resident;
  logic [1:0] field_asked;
  logic [1:0] field_ready;

  // Pixel stream
  logic       pix_run;
  logic [1:0] pix_skip;
  logic       pix_begun;
  logic [6:0] pix_tile_x;
  logic [7:0] pix_tile_y;
  logic       pix_tile_x_end;
  logic       pix_tile_y_end;

  logic pix_first;
  logic pix_tile_ok;
  logic pix_open;
  logic pix_beat;
  logic pix_last_tile;
  logic pix_frame_end;
  logic pix_length_error;
  logic pix_marker_error;

  assign pix_first         = !pix_begun;
  assign pix_tile_first    = (pix_col == 6'd0) && (pix_row == 5'd0);
  assign pix_row_first     = (pix_col == 6'd0);
  assign pix_tile_last     = (pix_col == 6'd63) && (pix_row == 5'd31);
  assign pix_tile_col_zero = (pix_tile_x == 7'd0);
  assign pix_frame_first   = pix_tile_first && pix_tile_col_zero && (pix_tile_y == 8'd0);
  assign pix_last_tile     = pix_tile_x_end && pix_tile_y_end;

  // Register the tile compares, which settle long before the next tile ends
  always_ff @(posedge clk) begin
    pix_tile_x_end <= (pix_tile_x == act_tiles_x - 7'd1);
    pix_tile_y_end <= (pix_tile_y == act_tiles_y - 8'd1);
  end

  // Open a tile only when its window and first vector are in place
  assign pix_tile_ok = (act_bypass || window_resident[pix_buf]) && field_ready[pix_buf];
  assign pix_open    = frame_active && (!pix_tile_first || pix_tile_ok);

  // A marker is only taken on the first beat of a frame. While dropping, a
  // marker that is to be kept holds tready low.
  always_comb begin
    if (!rst_n) begin
      pix_in_tready = 1'b0;
    end else if (pix_run) begin
      pix_in_tready = pix_open && (pix_first || !pix_in_tuser);
    end else begin
      pix_in_tready = (pix_skip != 2'd0) || !pix_in_tuser;
    end
  end

  assign pix_beat         = pix_in_tvalid && pix_in_tready && pix_run;
  assign pix_take         = pix_beat && (pix_in_tuser || !pix_first);
  assign pix_marker_error = pix_run && pix_open && pix_in_tvalid && (pix_first ? !pix_in_tuser : pix_in_tuser);
  assign pix_length_error = pix_take && (pix_in_tlast != pix_tile_last);
  assign pix_frame_end    = pix_take && pix_tile_last && pix_last_tile;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      pix_col    <= '0;
      pix_row    <= '0;
      pix_tile_x <= '0;
      pix_tile_y <= '0;
      pix_buf    <= 1'b0;
    end else if (pix_take) begin
      pix_col <= pix_col + 6'd1;
      if (pix_col == 6'd63) begin
        pix_row <= pix_row + 5'd1;
      end
      if (pix_tile_last) begin
        pix_buf <= !pix_buf;
        if (pix_tile_x_end) begin
          pix_tile_x <= '0;
          pix_tile_y <= pix_tile_y + 8'd1;
        end else begin
          pix_tile_x <= pix_tile_x + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      pix_begun <= 1'b0;
    end else if (pix_beat) begin
      pix_begun <= 1'b1;
    end
  end

  // Track the pixel stream's frame boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_run  <= 1'b0;
      pix_skip <= 2'd0;
    end else if (abort) begin
      if (pix_run && (pix_begun || pix_beat)) begin
        pix_run  <= 1'b0;
        pix_skip <= 2'd0;
      end else if (pix_run) begin
        pix_run  <= 1'b0;
        pix_skip <= 2'd1;
      end else if (pix_skip != 2'd3) begin
        pix_skip <= pix_skip + 2'd1;
      end
    end else if (!pix_run && pix_in_tvalid && pix_in_tuser) begin
      if (pix_skip == 2'd0) begin
        pix_run <= 1'b1;
      end else begin
        pix_skip <= pix_skip - 2'd1;
      end
    end
  end

  // Motion stream
  logic        mv_run;
  logic [1:0]  mv_skip;
  logic        mv_begun;
  logic [14:0] mv_field;

  logic mv_first;
  logic mv_open;
  logic mv_stream_beat;
  logic mv_length_error;
  logic mv_marker_error;

  assign mv_first = !mv_begun;
  assign mv_buf   = mv_field[0];
  assign mv_open  = frame_active && (mv_field != tile_count) && !field_resident[mv_buf];

  always_comb begin
    if (!rst_n) begin
      mv_tready = 1'b0;
    end else if (mv_run) begin
      mv_tready = mv_open && (mv_first || !mv_tuser);
    end else begin
      mv_tready = (mv_skip != 2'd0) || !mv_tuser;
    end
  end

  assign mv_stream_beat  = mv_tvalid && mv_tready && mv_run;
  assign mv_take         = mv_stream_beat && (mv_tuser || !mv_first);
  assign mv_marker_error = mv_run && mv_open && mv_tvalid && (mv_first ? !mv_tuser : mv_tuser);
  assign mv_length_error = mv_take && (mv_tlast != (mv_beat == 5'd31));

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      mv_beat  <= '0;
      mv_field <= '0;
    end else if (mv_take) begin
      mv_beat <= mv_beat + 5'd1;
      if (mv_beat == 5'd31) begin
        mv_field <= mv_field + 15'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      mv_begun <= 1'b0;
    end else if (mv_stream_beat) begin
      mv_begun <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_run  <= 1'b0;
      mv_skip <= 2'd0;
    end else if (abort) begin
      if (mv_run && (mv_begun || mv_stream_beat)) begin
        mv_run  <= 1'b0;
        mv_skip <= 2'd0;
      end else if (mv_run) begin
        mv_run  <= 1'b0;
        mv_skip <= 2'd1;
      end else if (mv_skip != 2'd3) begin
        mv_skip <= mv_skip + 2'd1;
      end
    end else if (!mv_run && mv_tvalid && mv_tuser) begin
      if (mv_skip == 2'd0) begin
        mv_run <= 1'b1;
      end else begin
        mv_skip <= mv_skip - 2'd1;
      end
    end
  end

  // Reference stream
  logic       ref_run;
  logic [1:0] ref_skip;
  logic       ref_begun;
  logic [8:0] ref_beat;
  logic [1:0] windows_pending;
  logic       window_requested;

  logic ref_first;
  logic ref_open;
  logic ref_stream_beat;
  logic ref_window_end;
  logic ref_length_error;
  logic ref_marker_error;

  assign ref_first = !ref_begun;
  assign ref_open  = frame_active && (windows_pending != 2'd0);

  always_comb begin
    if (!rst_n) begin
      ref_tready = 1'b0;
    end else if (ref_run) begin
      ref_tready = ref_open && (ref_first || !ref_tuser);
    end else begin
      ref_tready = (ref_skip != 2'd0) || !ref_tuser;
    end
  end

  assign ref_stream_beat  = ref_tvalid && ref_tready && ref_run;
  assign ref_take         = ref_stream_beat && (ref_tuser || !ref_first);
  assign ref_marker_error = ref_run && ref_open && ref_tvalid && (ref_first ? !ref_tuser : ref_tuser);
  assign ref_length_error = ref_take && (ref_tlast != (ref_beat == 9'd479));
  assign ref_window_end   = ref_take && (ref_beat == 9'd479);
  assign ref_high         = ref_beat[0];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go || abort) begin
      ref_beat <= '0;
      ref_buf  <= 1'b0;
    end else if (ref_take) begin
      if (ref_window_end) begin
        ref_beat <= '0;
        ref_buf  <= !ref_buf;
      end else begin
        ref_beat <= ref_beat + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      ref_begun <= 1'b0;
    end else if (ref_stream_beat) begin
      ref_begun <= 1'b1;
    end
  end

  // A window that was requested but not yet begun brings the ended frame's
  // marker, which must be dropped. With no request out, nothing is in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_run  <= 1'b0;
      ref_skip <= 2'd0;
    end else if (abort) begin
      if (ref_run && (ref_begun || ref_stream_beat)) begin
        ref_run  <= 1'b0;
        ref_skip <= 2'd0;
      end else if (ref_run && window_requested) begin
        ref_run  <= 1'b0;
        ref_skip <= 2'd1;
      end else if (!ref_run && window_requested && (ref_skip != 2'd3)) begin
        ref_skip <= ref_skip + 2'd1;
      end
    end else if (!ref_run && ref_tvalid && ref_tuser) begin
      if (ref_skip == 2'd0) begin
        ref_run <= 1'b1;
      end else begin
        ref_skip <= ref_skip - 2'd1;
      end
    end
  end

  // Window requests
  logic [14:0] request_count;
  logic [1:0]  request_credit;
  logic [2:0]  read_done;
  logic        request_issue;

  assign window_requested = (request_count != 15'd0);
  assign win_taken        = win_valid && win_ready;
  assign request_issue    = frame_active && !act_bypass && !win_valid && win_pos_ready
                         && (request_credit != 2'd0) && (request_count != tile_count);

  // Count a tile's last read three edges after its last pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= {read_done[1:0], pix_take && pix_tile_last};
    end
  end

  // A request taken after an abort still completes its handshake, and its
  // window is dropped on the reference stream.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (request_issue) begin
      win_valid <= 1'b1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_sof <= 1'b0;
    end else if (request_issue) begin
      win_sof <= (request_count == 15'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      request_credit <= 2'd0;
    end else if (frame_go) begin
      request_credit <= 2'd2;
    end else begin
      request_credit <= request_credit + {1'b0, read_done[2] && !act_bypass && (request_count != tile_count)}
                                       - {1'b0, request_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      request_count <= '0;
    end else if (request_issue) begin
      request_count <= request_count + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go || abort) begin
      windows_pending <= 2'd0;
    end else begin
      windows_pending <= windows_pending + {1'b0, win_taken && frame_active}
                                         - {1'b0, ref_window_end};
    end
  end

  // Residency
  logic field_release;

  // The last run read of a tile is issued at pixel (48, 31), so the macro is
  // free once pixel (56, 31) has taken that vector.
  assign field_release = pix_take && (pix_col == 6'd56) && (pix_row == 5'd31);
  assign mv_first_read = field_resident & ~field_asked;

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort) begin
        window_resident[parity] <= 1'b0;
      end else if (ref_window_end && (ref_buf == 1'(parity))) begin
        window_resident[parity] <= 1'b1;
      end else if (pix_take && pix_tile_last && (pix_buf == 1'(parity))) begin
        window_resident[parity] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort || (field_release && (pix_buf == 1'(parity)))) begin
        field_resident[parity] <= 1'b0;
        field_asked[parity]    <= 1'b0;
        field_ready[parity]    <= 1'b0;
      end else begin
        if (mv_take && (mv_beat == 5'd31) && (mv_buf == 1'(parity))) begin
          field_resident[parity] <= 1'b1;
        end
        if (mv_first_read[parity]) begin
          field_asked[parity] <= 1'b1;
        end
        if (field_asked[parity]) begin
          field_ready[parity] <= 1'b1;
        end
      end
    end
  end

  // Frame state
  logic [4:0] drain;

  assign abort      = pix_length_error || pix_marker_error
                   || mv_length_error || mv_marker_error
                   || ref_length_error || ref_marker_error;
  assign fill_clear = frame_go || abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (frame_go) begin
      frame_active <= 1'b1;
    end else if (abort || pix_frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // Count down until the last accepted pixel has left the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (pix_take) begin
      drain <= 5'd17;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  assign core_idle = !frame_active && (drain == 5'd0) && !win_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= '0;
    end else begin
      err_event <= {pix_marker_error || mv_marker_error || ref_marker_error,
                    mv_length_error, ref_length_error, pix_length_error};
    end
  end

endmodule

// Frame and stream control
module frame_ctrl (
  input  logic        clk,
  input  logic        gates_open,
  input  logic        rst_n,

  input  logic        act_bypass,
  input  logic [6:0]  act_tiles_x,
  input  logic [7:0]  act_tiles_y,

  input  logic        frame_go,
  input  logic        set_loaded,
  output logic        core_idle,
  output logic        fill_clear,
  output logic [3:0]  err_event,

  input  logic        pix_in_tvalid,
  input  logic        pix_in_tuser,
  input  logic        pix_in_tlast,
  output logic        pix_in_tready,
  output logic        pix_held,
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
  output logic        mv_held,
  output logic        mv_take,
  output logic        mv_buf,
  output logic [4:0]  mv_beat,
  output logic [1:0]  mv_first_read,

  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  input  logic        ref_tlast,
  output logic        ref_tready,
  output logic        ref_held,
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
  logic        frame_active_next;
  logic        abort;
  logic [14:0] tile_count;
  logic        tile_count_clk;

  // Tiles in the frame
  // The product changes only at a reset or a set load, so the count takes it
  // at the edge after either. No frame starts before the reload that follows
  // a core reset, so a reset too short to load the default product leaves no
  // stale count in a frame.
  clock_gate u_tile_count_gate (
    .clk         (clk),
    .enable      (!rst_n || set_loaded),
    .test_enable (gates_open),
    .gated_clk   (tile_count_clk)
  );

  always_ff @(posedge tile_count_clk) begin
    tile_count <= act_tiles_x * act_tiles_y;
  end

  // Buffer and macro residency, indexed by tile parity
  logic [1:0] window_resident;
  logic [1:0] field_resident;
  logic [1:0] field_asked;
  logic [1:0] field_ready;
  logic [1:0] window_resident_next;
  logic [1:0] field_resident_next;
  logic [1:0] field_ready_next;

  // Pixel stream
  logic       pix_run;
  logic [2:0] pix_skip;
  logic       pix_run_next;
  logic [2:0] pix_skip_next;
  logic       pix_held_next;
  logic       pix_hold_last;
  logic       pix_ready;
  logic       pix_begun;
  logic [6:0] pix_tile_x;
  logic [7:0] pix_tile_y;
  logic       pix_tile_x_end;
  logic       pix_tile_y_end;

  logic pix_first;
  logic pix_tile_ok;
  logic pix_open;
  logic pix_valid;
  logic pix_user;
  logic pix_last;
  logic pix_live;
  logic pix_drop;
  logic pix_wake;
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

  // Present the held beat ahead of the port. Only a marker is ever held.
  assign pix_valid = pix_held || (pix_in_tvalid && pix_in_tready);
  assign pix_user  = pix_held || pix_in_tuser;
  assign pix_last  = pix_held ? pix_hold_last : pix_in_tlast;

  // A marker is only taken on the first beat of a frame. Any other marker
  // stays in the holding register until its frame opens or it is dropped.
  // The take is written apart for the port and the register, because a high
  // tready already implies an open stream, so the port inputs pass through
  // few gates before their wide fanout.
  assign pix_wake         = (pix_skip == 3'd0) && pix_open && pix_first;
  assign pix_live         = pix_run || (pix_valid && (pix_skip == 3'd0) && pix_user);
  assign pix_beat         = pix_valid && pix_live && pix_open && (pix_first || !pix_user);
  assign pix_drop         = pix_valid && !pix_run && ((pix_skip != 3'd0) || !pix_user);
  assign pix_take         = (pix_in_tvalid && pix_in_tready && (pix_run ? (pix_first == pix_in_tuser) : (pix_wake && pix_in_tuser)))
                         || (pix_held && pix_open && pix_first && (pix_run || (pix_skip == 3'd0)));
  assign pix_marker_error = pix_run && pix_open && pix_valid && (pix_first ? !pix_user : pix_user);
  assign pix_length_error = pix_take && (pix_last != pix_tile_last);
  assign pix_frame_end    = pix_take && pix_tile_last && pix_last_tile;

  // Count the pixels
  logic pixel_clk;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || pix_take),
    .test_enable (gates_open),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (!rst_n || frame_go) begin
      pix_col <= '0;
    end else begin
      pix_col <= pix_col + 6'd1;
    end
  end

  // Keep the row's hold, which is only the carry into its increment
  always_ff @(posedge pixel_clk) begin
    if (!rst_n || frame_go) begin
      pix_row <= '0;
    end else if (pix_take) begin
      if (pix_col == 6'd63) begin
        pix_row <= pix_row + 5'd1;
      end
    end
  end

  // Count the tiles on their own gates
  logic tile_column_clk;
  logic tile_row_clk;

  clock_gate u_tile_column_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || (pix_take && pix_tile_last)),
    .test_enable (gates_open),
    .gated_clk   (tile_column_clk)
  );

  clock_gate u_tile_row_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || (pix_take && pix_tile_last && pix_tile_x_end)),
    .test_enable (gates_open),
    .gated_clk   (tile_row_clk)
  );

  always_ff @(posedge tile_column_clk) begin
    if (!rst_n || frame_go) begin
      pix_tile_x <= '0;
      pix_buf    <= 1'b0;
    end else begin
      pix_buf <= !pix_buf;
      if (pix_tile_x_end) begin
        pix_tile_x <= '0;
      end else begin
        pix_tile_x <= pix_tile_x + 7'd1;
      end
    end
  end

  always_ff @(posedge tile_row_clk) begin
    if (!rst_n || frame_go) begin
      pix_tile_y <= '0;
    end else begin
      pix_tile_y <= pix_tile_y + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      pix_begun <= 1'b0;
    end else if (pix_beat) begin
      pix_begun <= 1'b1;
    end
  end

  // Track the pixel stream's frame boundary. A marker dropped in the cycle of
  // an abort cancels that abort's extra marker to drop.
  always_comb begin
    pix_run_next  = pix_run;
    pix_skip_next = pix_skip;
    if (!rst_n) begin
      pix_run_next  = 1'b0;
      pix_skip_next = 3'd0;
    end else if (abort) begin
      if (pix_live && (pix_begun || pix_beat)) begin
        pix_run_next  = 1'b0;
        pix_skip_next = 3'd0;
      end else if (pix_live) begin
        pix_run_next  = 1'b0;
        pix_skip_next = 3'd1;
      end else if (!(pix_valid && pix_user) && (pix_skip != 3'd7)) begin
        pix_skip_next = pix_skip + 3'd1;
      end
    end else if (!pix_run && pix_valid && pix_user) begin
      if (pix_skip == 3'd0) begin
        pix_run_next = 1'b1;
      end else begin
        pix_skip_next = pix_skip - 3'd1;
      end
    end
  end

  assign pix_held_next = rst_n && pix_valid && !pix_beat && !pix_drop;

  always_ff @(posedge clk) begin
    pix_run  <= pix_run_next;
    pix_skip <= pix_skip_next;
    pix_held <= pix_held_next;
  end

  always_ff @(posedge clk) begin
    if (pix_in_tready) begin
      pix_hold_last <= pix_in_tlast;
    end
  end

  // Register tready from the next cycle's state, so that no input reaches
  // the port within a cycle. The active set only changes between frames.
  logic pix_tile_first_next;
  logic pix_buf_next;
  logic pix_open_next;

  assign pix_tile_first_next = !rst_n || frame_go || (pix_take ? pix_tile_last : pix_tile_first);
  assign pix_buf_next        = rst_n && !frame_go && (pix_buf ^ (pix_take && pix_tile_last));
  assign pix_open_next       = frame_active_next
                            && (!pix_tile_first_next
                             || ((act_bypass || window_resident_next[pix_buf_next]) && field_ready_next[pix_buf_next]));

  always_ff @(posedge clk) begin
    pix_ready <= !pix_held_next && (!pix_run_next || pix_open_next);
  end

  assign pix_in_tready = pix_ready && rst_n;

  // Motion stream
  logic        mv_run;
  logic [2:0]  mv_skip;
  logic        mv_run_next;
  logic [2:0]  mv_skip_next;
  logic        mv_held_next;
  logic        mv_hold_last;
  logic        mv_ready;
  logic        mv_begun;
  logic [14:0] mv_field;
  logic        mv_buf_next;

  logic mv_first;
  logic mv_open;
  logic mv_valid;
  logic mv_user;
  logic mv_last;
  logic mv_live;
  logic mv_drop;
  logic mv_wake;
  logic mv_stream_beat;
  logic mv_length_error;
  logic mv_marker_error;

  assign mv_first = !mv_begun;
  assign mv_buf   = mv_field[0];
  assign mv_open  = frame_active && (mv_field != tile_count) && !field_resident[mv_buf];

  assign mv_valid = mv_held || (mv_tvalid && mv_tready);
  assign mv_user  = mv_held || mv_tuser;
  assign mv_last  = mv_held ? mv_hold_last : mv_tlast;

  assign mv_wake         = (mv_skip == 3'd0) && mv_open && mv_first;
  assign mv_live         = mv_run || (mv_valid && (mv_skip == 3'd0) && mv_user);
  assign mv_stream_beat  = mv_valid && mv_live && mv_open && (mv_first || !mv_user);
  assign mv_drop         = mv_valid && !mv_run && ((mv_skip != 3'd0) || !mv_user);
  assign mv_take         = (mv_tvalid && mv_tready && (mv_run ? (mv_first == mv_tuser) : (mv_wake && mv_tuser)))
                        || (mv_held && mv_open && mv_first && (mv_run || (mv_skip == 3'd0)));
  assign mv_marker_error = mv_run && mv_open && mv_valid && (mv_first ? !mv_user : mv_user);
  assign mv_length_error = mv_take && (mv_last != (mv_beat == 5'd31));

  // Count the beats and fields
  logic motion_clk;

  clock_gate u_motion_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || mv_take),
    .test_enable (gates_open),
    .gated_clk   (motion_clk)
  );

  always_ff @(posedge motion_clk) begin
    if (!rst_n || frame_go) begin
      mv_beat <= '0;
    end else begin
      mv_beat <= mv_beat + 5'd1;
    end
  end

  logic mv_field_end;
  logic mv_fields_left_next;

  assign mv_field_end  = mv_take && (mv_beat == 5'd31);
  assign mv_buf_next  = rst_n && !frame_go && (mv_buf ^ mv_field_end);

  // Count the fields on a gate of their own
  logic field_clk;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || mv_field_end),
    .test_enable (gates_open),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n || frame_go) begin
      mv_field <= '0;
    end else begin
      mv_field <= mv_field + 15'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      mv_begun <= 1'b0;
    end else if (mv_stream_beat) begin
      mv_begun <= 1'b1;
    end
  end

  always_comb begin
    mv_run_next  = mv_run;
    mv_skip_next = mv_skip;
    if (!rst_n) begin
      mv_run_next  = 1'b0;
      mv_skip_next = 3'd0;
    end else if (abort) begin
      if (mv_live && (mv_begun || mv_stream_beat)) begin
        mv_run_next  = 1'b0;
        mv_skip_next = 3'd0;
      end else if (mv_live) begin
        mv_run_next  = 1'b0;
        mv_skip_next = 3'd1;
      end else if (!(mv_valid && mv_user) && (mv_skip != 3'd7)) begin
        mv_skip_next = mv_skip + 3'd1;
      end
    end else if (!mv_run && mv_valid && mv_user) begin
      if (mv_skip == 3'd0) begin
        mv_run_next = 1'b1;
      end else begin
        mv_skip_next = mv_skip - 3'd1;
      end
    end
  end

  assign mv_held_next = rst_n && mv_valid && !mv_stream_beat && !mv_drop;

  always_ff @(posedge clk) begin
    mv_run  <= mv_run_next;
    mv_skip <= mv_skip_next;
    mv_held <= mv_held_next;
  end

  always_ff @(posedge clk) begin
    if (mv_tready) begin
      mv_hold_last <= mv_tlast;
    end
  end

  // Register tready from the next cycle's state. The tile count is steady
  // from the set load until the frame ends.
  logic mv_open_next;

  // Compare both candidates of the field count before the take selects one
  always_comb begin
    if (frame_go) begin
      mv_fields_left_next = (tile_count != 15'd0);
    end else if (mv_field_end) begin
      mv_fields_left_next = (mv_field + 15'd1 != tile_count);
    end else begin
      mv_fields_left_next = (mv_field != tile_count);
    end
  end

  assign mv_open_next = frame_active_next && mv_fields_left_next && !field_resident_next[mv_buf_next];

  always_ff @(posedge clk) begin
    mv_ready <= !mv_held_next && (!mv_run_next || mv_open_next);
  end

  assign mv_tready = mv_ready && rst_n;

  // Reference stream
  logic       ref_run;
  logic [2:0] ref_skip;
  logic       ref_run_next;
  logic [2:0] ref_skip_next;
  logic       ref_held_next;
  logic       ref_hold_last;
  logic       ref_ready;
  logic       ref_begun;
  logic [8:0] ref_beat;
  logic [1:0] windows_pending;
  logic [1:0] windows_pending_next;
  logic       window_requested;

  logic ref_first;
  logic ref_open;
  logic ref_valid;
  logic ref_user;
  logic ref_last;
  logic ref_live;
  logic ref_drop;
  logic ref_wake;
  logic ref_stream_beat;
  logic ref_window_end;
  logic ref_length_error;
  logic ref_marker_error;

  assign ref_first = !ref_begun;
  assign ref_open  = frame_active && (windows_pending != 2'd0);

  assign ref_valid = ref_held || (ref_tvalid && ref_tready);
  assign ref_user  = ref_held || ref_tuser;
  assign ref_last  = ref_held ? ref_hold_last : ref_tlast;

  assign ref_wake         = (ref_skip == 3'd0) && ref_open && ref_first;
  assign ref_live         = ref_run || (ref_valid && (ref_skip == 3'd0) && ref_user);
  assign ref_stream_beat  = ref_valid && ref_live && ref_open && (ref_first || !ref_user);
  assign ref_drop         = ref_valid && !ref_run && ((ref_skip != 3'd0) || !ref_user);
  assign ref_take         = (ref_tvalid && ref_tready && (ref_run ? (ref_first == ref_tuser) : (ref_wake && ref_tuser)))
                         || (ref_held && ref_open && ref_first && (ref_run || (ref_skip == 3'd0)));
  assign ref_marker_error = ref_run && ref_open && ref_valid && (ref_first ? !ref_user : ref_user);
  assign ref_length_error = ref_take && (ref_last != (ref_beat == 9'd479));
  assign ref_window_end   = ref_take && (ref_beat == 9'd479);
  assign ref_high         = ref_beat[0];

  // Count the beats of a window
  logic reference_clk;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || abort || ref_take),
    .test_enable (gates_open),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (!rst_n || frame_go || abort) begin
      ref_beat <= '0;
    end else if (ref_window_end) begin
      ref_beat <= '0;
    end else begin
      ref_beat <= ref_beat + 9'd1;
    end
  end

  // Keep the buffer bit's hold, which costs less than a gate
  always_ff @(posedge reference_clk) begin
    if (!rst_n || frame_go || abort) begin
      ref_buf <= 1'b0;
    end else if (ref_take) begin
      if (ref_window_end) begin
        ref_buf <= !ref_buf;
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
  always_comb begin
    ref_run_next  = ref_run;
    ref_skip_next = ref_skip;
    if (!rst_n) begin
      ref_run_next  = 1'b0;
      ref_skip_next = 3'd0;
    end else if (abort) begin
      if (ref_live && (ref_begun || ref_stream_beat)) begin
        ref_run_next  = 1'b0;
        ref_skip_next = 3'd0;
      end else if (ref_live && window_requested) begin
        ref_run_next  = 1'b0;
        ref_skip_next = 3'd1;
      end else if (!ref_live && window_requested && !(ref_valid && ref_user) && (ref_skip != 3'd7)) begin
        ref_skip_next = ref_skip + 3'd1;
      end
    end else if (!ref_run && ref_valid && ref_user) begin
      if (ref_skip == 3'd0) begin
        ref_run_next = 1'b1;
      end else begin
        ref_skip_next = ref_skip - 3'd1;
      end
    end
  end

  assign ref_held_next = rst_n && ref_valid && !ref_stream_beat && !ref_drop;

  always_ff @(posedge clk) begin
    ref_run  <= ref_run_next;
    ref_skip <= ref_skip_next;
    ref_held <= ref_held_next;
  end

  always_ff @(posedge clk) begin
    if (ref_tready) begin
      ref_hold_last <= ref_tlast;
    end
  end

  // Register tready from the next cycle's state
  always_ff @(posedge clk) begin
    ref_ready <= !ref_held_next && (!ref_run_next || (frame_active_next && (windows_pending_next != 2'd0)));
  end

  assign ref_tready = ref_ready && rst_n;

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

  // Count the requests of the frame
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || frame_go || request_issue),
    .test_enable (gates_open),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n || frame_go) begin
      request_count <= '0;
    end else begin
      request_count <= request_count + 15'd1;
    end
  end

  assign windows_pending_next = (!rst_n || frame_go || abort) ? 2'd0
                              : windows_pending + {1'b0, win_taken && frame_active} - {1'b0, ref_window_end};

  always_ff @(posedge clk) begin
    windows_pending <= windows_pending_next;
  end

  // Residency
  logic field_release;

  // The last run read of a tile is issued at pixel (48, 31), so the macro is
  // free once pixel (56, 31) has taken that vector.
  assign field_release = pix_take && (pix_col == 6'd56) && (pix_row == 5'd31);
  assign mv_first_read = field_resident & ~field_asked;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort) begin
        window_resident_next[parity] = 1'b0;
      end else if (ref_window_end && (ref_buf == 1'(parity))) begin
        window_resident_next[parity] = 1'b1;
      end else if (pix_take && pix_tile_last && (pix_buf == 1'(parity))) begin
        window_resident_next[parity] = 1'b0;
      end else begin
        window_resident_next[parity] = window_resident[parity];
      end
    end
  end

  always_ff @(posedge clk) begin
    window_resident <= window_resident_next;
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort || (field_release && (pix_buf == 1'(parity)))) begin
        field_resident_next[parity] = 1'b0;
        field_ready_next[parity]    = 1'b0;
      end else begin
        field_resident_next[parity] = field_resident[parity] || (mv_take && (mv_beat == 5'd31) && (mv_buf == 1'(parity)));
        field_ready_next[parity]    = field_ready[parity] || field_asked[parity];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (!rst_n || frame_go || abort || (field_release && (pix_buf == 1'(parity)))) begin
        field_asked[parity] <= 1'b0;
      end else if (mv_first_read[parity]) begin
        field_asked[parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    field_resident <= field_resident_next;
    field_ready    <= field_ready_next;
  end

  // Frame state
  logic [4:0] drain;

  assign abort      = pix_length_error || pix_marker_error
                   || mv_length_error || mv_marker_error
                   || ref_length_error || ref_marker_error;
  assign fill_clear = frame_go || abort;

  assign frame_active_next = rst_n && (frame_go || (frame_active && !abort && !pix_frame_end));

  always_ff @(posedge clk) begin
    frame_active <= frame_active_next;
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

`ifndef SYNTHESIS
  // Simulation checks start at the first reset, since a netlist or a random
  // start state holds any value before it.
  bit checks_on = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Each registered tready matches the state it was predicted for, and each
  // take matches the stream rules. Both hold only while the gates follow
  // their enables, so the checks pause while gates_open forces them open.
  always @(posedge clk) begin
    if (rst_n && checks_on && !gates_open) begin
      assert (pix_take == (pix_beat && (pix_user || !pix_first)));
      assert (mv_take == (mv_stream_beat && (mv_user || !mv_first)));
      assert (ref_take == (ref_stream_beat && (ref_user || !ref_first)));
      assert (pix_ready == (!pix_held && (!pix_run || pix_open)));
      assert (mv_ready == (!mv_held && (!mv_run || mv_open)));
      assert (ref_ready == (!ref_held && (!ref_run || ref_open)));
    end
  end
`endif

endmodule
